// =====================================================================
// sundance_scd_tb.sv : self-checking testbench of Sundance-SCD
// =====================================================================
`timescale 1ns/1ps

module sundance_scd_tb;

  // ===================================================================
  // Limits
  // ===================================================================
  localparam int STREAM_DEPTH        = 1 << 21;
  localparam int RECORD_DEPTH        = 1 << 18;
  localparam int SEGMENT_LIMIT       = 16;
  localparam int POWER_ON_EDGES      = 5;
  localparam int MARKER_EDGES        = 7;
  localparam int MINIMUM_EDGES       = 4;
  localparam int MARKER_LEAD_CYCLES  = 2;
  localparam int SECOND_RESET_BEATS  = 40;
  localparam int SILENCE_CYCLES      = 20000;
  localparam int LATENCY_CYCLES      = 192;
  localparam int DRAIN_CYCLES        = 600;
  localparam int ERROR_LIMIT         = 8;
  localparam int STRIP_GAP_LIMIT     = 40;
  localparam int SWEEP_RESETS        = 36;
  localparam int SWEEP_STRIDE        = 5;

  // The port can still complete a transfer at the first two edges that
  // sample rst_n low, because the first reset stage acts through a
  // register. It must be quiet from the third low edge on.
  localparam int QUIET_LOW_EDGE      = 3;
  localparam int FIRST_READY_EDGE    = 4;

  typedef enum logic [2:0] {
    IN_RESET,
    PRE_RESET,
    STREAMING,
    DRAINING,
    FINISHED
  } phase_t;

  // ===================================================================
  // Design under test
  // ===================================================================
  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic [63:0] pix_tdata  = '0;
  logic        pix_tuser  = 1'b0;
  logic        pix_tlast  = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        res_tready = 1'b1;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  wire         pix_tready;
  wire  [63:0] res_tdata;
  wire         res_tlast;
  wire         res_tvalid;
  wire         refresh_pulse;
  wire  [15:0] scan_out;

  sundance_scd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_tdata     (pix_tdata),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .refresh_pulse (refresh_pulse),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===================================================================
  // Run settings and case files
  // ===================================================================
  string       test_name;
  string       case_folder;
  string       gap_mode;
  string       ready_mode;
  string       in_path;
  string       exp_path;
  string       load_error;
  int          seed;
  int          power_on_edges;
  int          reset_sweep;
  int          reset_stride;
  real         period_ns;
  bit          started = 1'b0;

  logic [67:0] stream  [STREAM_DEPTH];
  logic [67:0] records [RECORD_DEPTH];
  int          stream_start [SEGMENT_LIMIT];
  int          record_start [SEGMENT_LIMIT];
  int          record_end   [SEGMENT_LIMIT];
  int          segments;
  int          stream_lines;
  int          record_beats;
  int          longest_strip;
  int          silence_limit;
  int          cycle_limit;

  function automatic string default_gaps(string name);
    if (name == "random_a" || name == "random_b" || name == "malformed")
      return "random";
    return "none";
  endfunction

  function automatic int default_sweep(string name);
    return (name == "reset_mid") ? SWEEP_RESETS : 0;
  endfunction

  function automatic string default_ready(string name, string gaps);
    if (gaps == "sweep")
      return "always";
    if (name == "random_a" || name == "random_b" || name == "malformed" ||
        name == "edge_rows" || name == "reset_mid")
      return "random";
    return "always";
  endfunction

  task automatic reject(string reason);
    if (load_error == "")
      load_error = reason;
  endtask

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      reject({"cannot read ", path});
    else
      $fclose(handle);
  endtask

  task automatic load_case();
    int       index;
    int       count;
    int       strip_beats;
    logic [3:0] marker;

    in_path  = {case_folder, "/", test_name, ".in"};
    exp_path = {case_folder, "/", test_name, ".exp"};
    require_file(in_path);
    require_file(exp_path);
    if (load_error != "")
      return;
    $readmemh(in_path, stream);
    $readmemh(exp_path, records);

    // Input segments
    segments        = 1;
    stream_start[0] = 0;
    strip_beats     = 0;
    longest_strip   = 0;
    for (index = 0; index < STREAM_DEPTH; index++) begin
      if ($isunknown(stream[index])) begin
        reject($sformatf("%s line %0d is not a beat or marker", in_path, index + 1));
        break;
      end
      marker = stream[index][67:64];
      if (marker == 4'hF)
        break;
      if (marker == 4'hE) begin
        if (segments == SEGMENT_LIMIT) begin
          reject($sformatf("%s has more than %0d resets", in_path, SEGMENT_LIMIT - 1));
          break;
        end
        stream_start[segments] = index + 1;
        segments++;
        strip_beats = 0;
      end else if (marker > 4'h3) begin
        reject($sformatf("%s line %0d has first digit %h", in_path, index + 1, marker));
        break;
      end else if (!marker[1]) begin
        strip_beats++;
        if (strip_beats > longest_strip)
          longest_strip = strip_beats;
        if (marker[0])
          strip_beats = 0;
      end
    end
    if (index == STREAM_DEPTH)
      reject({in_path, " has no end marker"});
    stream_lines = index;
    if (load_error != "")
      return;

    // Expected segments
    count           = 0;
    record_start[0] = 0;
    for (index = 0; index < RECORD_DEPTH; index++) begin
      if ($isunknown(records[index])) begin
        reject($sformatf("%s line %0d is not a beat or marker", exp_path, index + 1));
        break;
      end
      marker = records[index][67:64];
      if (marker == 4'hF || marker == 4'hE) begin
        record_end[count] = index;
        if (marker == 4'hF)
          break;
        count++;
        if (count == SEGMENT_LIMIT) begin
          reject($sformatf("%s has more than %0d resets", exp_path, SEGMENT_LIMIT - 1));
          break;
        end
        record_start[count] = index + 1;
      end else if (marker > 4'h1) begin
        reject($sformatf("%s line %0d has first digit %h", exp_path, index + 1, marker));
        break;
      end
    end
    if (index == RECORD_DEPTH)
      reject({exp_path, " has no end marker"});
    if (count + 1 != segments)
      reject($sformatf("%s has %0d reset markers and %s has %0d",
                      in_path, segments - 1, exp_path, count));
    record_beats = index - count;

    // Watchdog bounds
    silence_limit = (2 * longest_strip > SILENCE_CYCLES) ? 2 * longest_strip : SILENCE_CYCLES;
    cycle_limit   = 4 * stream_lines + 100 * record_beats + 50000 * segments
                  + reset_sweep * (2 * longest_strip + 1000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (case_folder == "")
      reject("empty case folder");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.74;
    if (!$value$plusargs("reset_edges=%d", power_on_edges))
      power_on_edges = POWER_ON_EDGES;
    if (!$value$plusargs("reset_sweep=%d", reset_sweep))
      reset_sweep = default_sweep(test_name);
    if (!$value$plusargs("reset_stride=%d", reset_stride))
      reset_stride = SWEEP_STRIDE;
    if (!$value$plusargs("gaps=%s", gap_mode))
      gap_mode = default_gaps(test_name);
    if (!$value$plusargs("ready=%s", ready_mode))
      ready_mode = default_ready(test_name, gap_mode);
    if (!(gap_mode inside {"none", "random", "sweep", "strips", "dense"}))
      reject({"unknown gap pattern ", gap_mode});
    if (!(ready_mode inside {"always", "random", "pattern"}))
      reject({"unknown backpressure pattern ", ready_mode});
    if (power_on_edges < MINIMUM_EDGES)
      reject($sformatf("a reset of %0d edges is below the minimum of %0d", power_on_edges, MINIMUM_EDGES));
    if (reset_sweep < 0 || reset_stride < 1)
      reject($sformatf("a reset sweep of %0d steps %0d cycles apart", reset_sweep, reset_stride));

    if (load_error == "")
      load_case();
    if (load_error != "") begin
      $display("BENCH FAIL: %s", load_error);
      $finish;
    end else begin
      $display("test %s: %0d stream lines, %0d result beats, %0d segment(s), gaps %s, ready %s, seed %0d, period %0.3f ns, reset %0d edges",
               test_name, stream_lines, record_beats, segments, gap_mode, ready_mode, seed, period_ns, power_on_edges);
      $display("test %s: cases from %s", test_name, case_folder);
      if (reset_sweep > 0)
        $display("test %s: %0d resets of %0d edges, %0d to %0d unstalled cycles after the first strip end",
                 test_name, reset_sweep, MINIMUM_EDGES, 0, (reset_sweep - 1) * reset_stride);

      // From a random start the design's internal reset is itself random
      // until rst_n has passed both reset stages, so its assertions are
      // held off until the third edge that samples rst_n low.
      $assertoff;
      {pix_tuser, pix_tlast, pix_tdata} = stream[0][65:0];
      pix_tvalid = 1'b1;
      started    = 1'b1;
      forever #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ===================================================================
  // Bench state
  // ===================================================================
  phase_t      phase                  = IN_RESET;
  bit          seeded                 = 1'b0;
  int          cycle                  = 0;
  int          errors                 = 0;
  string       first_error;

  // reset tracking
  int          reset_remaining        = POWER_ON_EDGES;
  int          reset_target           = 0;
  int          lead_remaining         = 0;
  int          second_reset_countdown = -1;
  int          sweep_offset           = 0;
  int          sweep_countdown        = -1;
  bit          result_refused         = 1'b0;
  int          low_edges              = 0;
  int          since_release          = 0;
  bit          reset_seen             = 1'b0;
  bit          x_armed                = 1'b0;
  bit          settled                = 1'b0;

  // input stream
  int          segment                = 0;
  int          stream_index           = 0;
  int          gap_remaining          = 0;
  int          luma_index             = 0;
  int          strips_sent            = 0;

  // result stream
  int          out_segment            = 0;
  int          record_index           = 0;
  int          received               = 0;
  int          mismatches             = 0;
  int          silence                = 0;
  int          drain_remaining        = -1;
  int          last_result_cycle      = 0;
  bit          held                   = 1'b0;
  logic [63:0] held_data              = '0;
  logic        held_last              = 1'b0;
  logic        held_pulse             = 1'b0;

  // backpressure
  int          ready_remaining        = 0;
  int          pattern_index          = 0;
  bit          ready_pattern [$];

  // figures
  int          refused_cycles         = 0;
  int          gap_cycles             = 0;
  int          stalled_cycles         = 0;
  longint      luma_offered           = 0;
  longint      luma_taken             = 0;
  int          strip_end_cycles [$];
  int          worst_latency          = 0;
  bit          latency_checked        = 1'b0;
  bit          region_open            = 1'b0;
  logic [6:0]  region_strip           = '0;
  int          region_cycle           = 0;
  int          worst_region_interval  = 0;

  // ===================================================================
  // Reporting
  // ===================================================================
  function automatic string describe(logic last, logic [63:0] data);
    case (data[63:62])
      2'b01:
        return $sformatf("region s=%0d R=%0d ref=%0d intra=%0d sad=%0d dx=%0d dy=%0d zero=%0d tlast=%0d (%h)",
                         data[61:55], data[54:48], data[47], data[46:26], data[25:14],
                         $signed(data[13:8]), $signed(data[4:0]), data[7:5], last, data);
      2'b10:
        return $sformatf("strip s=%0d f=%0d ref=%0d refresh=%0d final=%0d offset=%0d intra_sum=%0d zero=%0d tlast=%0d (%h)",
                         data[61:55], data[54:47], data[46], data[45], data[44],
                         $signed(data[39:24]), data[23:0], data[43:40], last, data);
      2'b11:
        return $sformatf("strip2 s=%0d inter_sum=%0d errors packet=%0d size=%0d framing=%0d zero=%0d tlast=%0d (%h)",
                         data[61:55], data[35:12], data[11:8], data[7:4], data[3:0],
                         data[54:36], last, data);
      default:
        return $sformatf("type %b tlast=%b (%h)", data[63:62], last, data);
    endcase
  endfunction

  task automatic finish_run();
    if (phase == FINISHED)
      return;
    phase = FINISHED;
    $display("test %s: %0d of %0d result beats received, %0d mismatched, %0d errors",
             test_name, received, record_beats, mismatches, errors);
    $display("test %s: %0d input gap cycles, %0d input stall cycles, %0d refused result cycles",
             test_name, gap_cycles, stalled_cycles, refused_cycles);
    $display("test %s: worst strip latency %0d cycles, worst region interval %0d cycles",
             test_name, worst_latency, worst_region_interval);
    if (test_name == "workload") begin
      $display("FIGURE samples_per_cycle %0.4f",
               luma_offered == 0 ? 0.0 : 4.0 * real'(luma_taken) / real'(luma_offered));
      $display("FIGURE strip_latency_cycles %0d", worst_latency);
      $display("FIGURE region_interval_cycles %0d", worst_region_interval);
    end
    $display("FIGURE cycles %0d", last_result_cycle - power_on_edges);
    if (reset_sweep > 0)
      $display("test %s: %0d of %0d swept resets applied", test_name, sweep_offset, reset_sweep);
    if (sweep_offset < reset_sweep) begin
      errors++;
      if (errors == 1)
        first_error = "the stream ended before the reset sweep";
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s), first: %s", errors, first_error);
    $finish;
  endtask

  task automatic report_error(string message);
    if (phase == FINISHED)
      return;
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ===================================================================
  // Reset sequence
  // ===================================================================
  task automatic offer(int index);
    {pix_tuser, pix_tlast, pix_tdata} <= stream[index][65:0];
    pix_tvalid <= 1'b1;
  endtask

  task automatic start_reset(int target, int edges);
    rst_n           <= 1'b0;
    phase            = IN_RESET;
    reset_remaining  = edges;
    reset_target     = target;
    segment          = target;
    gap_remaining    = 0;
    offer(stream_index);
  endtask

  // The source keeps streaming while the reset takes hold and starts the
  // segment again once rst_n is released.
  task automatic stream_through_reset(bit input_taken);
    if (input_taken && stream[stream_index + 1][67:66] == 2'b00)
      stream_index++;
    offer(stream_index);
  endtask

  task automatic track_reset();
    if (!rst_n) begin
      low_edges++;
      since_release = 0;
      settled       = 1'b0;
      if (low_edges == MINIMUM_EDGES)
        x_armed = 1'b1;
      if (low_edges == QUIET_LOW_EDGE) begin
        $asserton;
        if (reset_seen)
          $display("reset at cycle %0d: %0d of %0d result beats of segment %0d received before it",
                   cycle, record_index - record_start[out_segment],
                   record_end[out_segment] - record_start[out_segment], out_segment);
        out_segment  = reset_target;
        record_index = record_start[reset_target];
        luma_index   = 0;
        region_open  = 1'b0;
        strip_end_cycles.delete();
        reset_seen   = 1'b1;
      end
    end else if (low_edges != 0) begin
      low_edges     = 0;
      since_release = 1;
      silence       = 0;
    end else if (since_release != 0) begin
      since_release++;
      settled = since_release >= FIRST_READY_EDGE;
    end
  endtask

  // ===================================================================
  // Port checks
  // ===================================================================
  task automatic check_ports();
    bit quiet;
    bit expected_pulse;

    if (x_armed && $isunknown({pix_tready, res_tvalid, res_tlast, refresh_pulse}))
      report_error($sformatf("control output unknown: pix_tready=%b res_tvalid=%b res_tlast=%b refresh_pulse=%b",
                             pix_tready, res_tvalid, res_tlast, refresh_pulse));

    // reset window
    quiet = low_edges >= QUIET_LOW_EDGE || (since_release != 0 && !settled);
    if (quiet) begin
      if (pix_tready !== 1'b0)
        report_error($sformatf("pix_tready=%b in reset (low edge %0d, release edge %0d)",
                               pix_tready, low_edges, since_release));
      if (res_tvalid !== 1'b0)
        report_error($sformatf("res_tvalid=%b in reset (low edge %0d, release edge %0d)",
                               res_tvalid, low_edges, since_release));
      if ((low_edges > QUIET_LOW_EDGE || since_release != 0) && refresh_pulse !== 1'b0)
        report_error($sformatf("refresh_pulse=%b in reset (low edge %0d, release edge %0d)",
                               refresh_pulse, low_edges, since_release));
    end
    if (since_release == FIRST_READY_EDGE && phase == STREAMING &&
        stream_index == stream_start[segment] && pix_tready !== 1'b1)
      report_error("beat offered through reset is not accepted in the first cycle after reset");

    // result handshake (DR-1) and refresh pulse
    if (settled) begin
      if (held && (res_tvalid !== 1'b1 || res_tdata !== held_data ||
                   res_tlast !== held_last || refresh_pulse !== held_pulse))
        report_error($sformatf("result beat changed while refused: was %s pulse=%b, now valid=%b %s pulse=%b",
                               describe(held_last, held_data), held_pulse,
                               res_tvalid, describe(res_tlast, res_tdata), refresh_pulse));
      expected_pulse = res_tvalid === 1'b1 && res_tdata[63:62] == 2'b10 && res_tdata[45] === 1'b1;
      if (refresh_pulse !== expected_pulse)
        report_error($sformatf("refresh_pulse=%b with res_tvalid=%b %s",
                               refresh_pulse, res_tvalid, describe(res_tlast, res_tdata)));
      held       = res_tvalid === 1'b1 && !res_tready;
      held_data  = res_tdata;
      held_last  = res_tlast;
      held_pulse = refresh_pulse;
    end else begin
      held = 1'b0;
    end
  endtask

  // ===================================================================
  // Result comparison
  // ===================================================================
  task automatic check_result();
    logic [67:0] expected;
    int          latency;

    silence = 0;
    received++;
    last_result_cycle = cycle;
    if (record_index >= record_end[out_segment]) begin
      report_error({"result beat beyond the expected records: ", describe(res_tlast, res_tdata)});
    end else begin
      expected = records[record_index];
      if (res_tlast !== expected[64] || res_tdata !== expected[63:0]) begin
        mismatches++;
        $display("MISMATCH at line %0d of %s (segment %0d, beat %0d)",
                 record_index + 1, exp_path, out_segment, record_index - record_start[out_segment]);
        $display("  expected %s", describe(expected[64], expected[63:0]));
        $display("  received %s", describe(res_tlast, res_tdata));
        report_error($sformatf("result mismatch at line %0d of %s", record_index + 1, exp_path));
      end else if (res_tdata[63:62] == 2'b10 && res_tdata[45] && res_tdata[39:24] != 16'd0) begin
        // A refreshed strip carries no budget offset. The expected file
        // agrees with this beat, so it was written by an older model.
        report_error($sformatf("refreshed strip with a budget offset at line %0d of %s: %s",
                               record_index + 1, exp_path, describe(res_tlast, res_tdata)));
      end
      record_index++;
    end

    // region interval, within one strip
    if (res_tdata[63:62] === 2'b01) begin
      if (region_open && res_tdata[61:55] === region_strip &&
          cycle - region_cycle > worst_region_interval)
        worst_region_interval = cycle - region_cycle;
      region_open  = 1'b1;
      region_strip = res_tdata[61:55];
      region_cycle = cycle;
    end else begin
      region_open = 1'b0;
    end

    // strip latency
    if (res_tlast === 1'b1 && strip_end_cycles.size() != 0) begin
      latency = cycle - strip_end_cycles.pop_front();
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency_checked && latency > LATENCY_CYCLES)
        report_error($sformatf("strip record %0d cycles after the strip's last beat", latency));
    end
  endtask

  // ===================================================================
  // Result backpressure
  // ===================================================================
  task automatic build_ready_pattern();
    int run;
    int repeat_count;
    int run_lengths [4] = '{2, 3, 5, 9};
    // single refusals
    ready_pattern = '{1, 0, 1, 1, 0, 1, 1, 1};
    // consecutive refusals
    foreach (run_lengths[i]) begin
      for (run = 0; run < run_lengths[i]; run++)
        ready_pattern.push_back(1'b0);
      ready_pattern.push_back(1'b1);
    end
    // alternating
    for (repeat_count = 0; repeat_count < 12; repeat_count++) begin
      ready_pattern.push_back(1'b0);
      ready_pattern.push_back(1'b1);
    end
    // long refusal to fill the output queue
    for (run = 0; run < 64; run++)
      ready_pattern.push_back(1'b0);
    for (run = 0; run < 6; run++)
      ready_pattern.push_back(1'b1);
  endtask

  task automatic drive_ready();
    int draw;
    case (ready_mode)
      "random": begin
        if (ready_remaining > 0) begin
          ready_remaining--;
        end else begin
          draw = $urandom_range(99, 0);
          if (draw < 50) begin
            res_tready      <= 1'b1;
            ready_remaining  = $urandom_range(19, 0);
          end else if (draw < 85) begin
            res_tready      <= 1'b0;
            ready_remaining  = $urandom_range(2, 0);
          end else if (draw < 97) begin
            res_tready      <= 1'b0;
            ready_remaining  = $urandom_range(29, 3);
          end else begin
            res_tready      <= 1'b0;
            ready_remaining  = $urandom_range(399, 99);
          end
        end
      end
      // The pattern moves on only while a beat is presented, so every
      // refusal meets a beat and an idle port waits with its next value.
      "pattern": begin
        if (res_tvalid === 1'b1)
          pattern_index = (pattern_index + 1) % ready_pattern.size();
        res_tready <= ready_pattern[pattern_index];
      end
      default:
        res_tready <= 1'b1;
    endcase
  endtask

  // ===================================================================
  // Input stream
  // ===================================================================
  function automatic int next_gap(bit luma, bit strip_end);
    int draw;
    int block;
    case (gap_mode)
      "random": begin
        draw = $urandom_range(999, 0);
        if (draw < 80)
          return 1;
        if (draw < 110)
          return $urandom_range(8, 2);
        if (draw < 113)
          return $urandom_range(64, 9);
        if (draw == 999 && $urandom_range(49, 0) == 0)
          return $urandom_range(1000, 200);
        return 0;
      end
      // One gap per block, at beat (b + b / 8) mod 16 of block b, so
      // every beat position and every phase of a 128-cycle search meets
      // a gap within 128 blocks.
      "sweep": begin
        if (!luma)
          return 0;
        block = luma_index >> 4;
        return ((luma_index & 15) == ((block + (block >> 3)) & 15)) ? 1 : 0;
      end
      // A one-cycle gap after 40% of the luma beats, so that nearly every
      // row step of a search meets a stall in each of its four phases.
      "dense":
        return (luma && $urandom_range(99, 0) < 40) ? 1 : 0;
      // Idle cycles only after the last beat of a strip, counting up from
      // 0 to 40 and over again, so that the next strip's first line reads
      // meet every cycle of the old strip's region sum accesses (DR-10).
      "strips":
        return strip_end ? strips_sent % (STRIP_GAP_LIMIT + 1) : 0;
      default:
        return 0;
    endcase
  endfunction

  task automatic note_accepted();
    bit luma;
    bit strip_end;
    luma      = !stream[stream_index][65];
    strip_end = luma && stream[stream_index][64];
    if (strip_end)
      strip_end_cycles.push_back(cycle);
    gap_remaining = next_gap(luma, strip_end);
    if (luma)
      luma_index++;
    if (strip_end)
      strips_sent++;
    if (second_reset_countdown > 0)
      second_reset_countdown--;
    if (strip_end && sweep_offset < reset_sweep && sweep_countdown < 0)
      sweep_countdown = sweep_offset * reset_stride;
    stream_index++;
  endtask

  task automatic drive_stream(bit input_taken);
    logic [3:0] marker;
    case (phase)
      IN_RESET: begin
        stream_through_reset(input_taken);
        reset_remaining--;
        if (reset_remaining == 0) begin
          rst_n        <= 1'b1;
          phase         = STREAMING;
          stream_index  = stream_start[segment];
          offer(stream_index);
        end
      end
      PRE_RESET: begin
        stream_through_reset(input_taken);
        lead_remaining--;
        if (lead_remaining == 0) begin
          start_reset(segment, MARKER_EDGES);
          second_reset_countdown = SECOND_RESET_BEATS;
        end
      end
      STREAMING: begin
        if (input_taken)
          note_accepted();
        if (sweep_countdown == 0) begin
          sweep_countdown = -1;
          sweep_offset++;
          start_reset(segment, MINIMUM_EDGES);
        end else if (!pix_tvalid || input_taken) begin
          marker = stream[stream_index][67:64];
          if (second_reset_countdown == 0 && marker < 4'h4) begin
            second_reset_countdown = -1;
            start_reset(segment, MINIMUM_EDGES);
          end else if (marker == 4'hE) begin
            phase          = PRE_RESET;
            lead_remaining = MARKER_LEAD_CYCLES;
            segment++;
            stream_index   = stream_start[segment];
            offer(stream_index);
          end else if (marker == 4'hF) begin
            pix_tvalid <= 1'b0;
            phase       = DRAINING;
          end else if (gap_remaining > 0) begin
            gap_remaining--;
            pix_tvalid <= 1'b0;
          end else begin
            offer(stream_index);
          end
        end
      end
      DRAINING: begin
        if (record_index >= record_end[segments - 1]) begin
          if (drain_remaining < 0)
            drain_remaining = DRAIN_CYCLES;
          else if (drain_remaining == 0)
            finish_run();
          else
            drain_remaining--;
        end
      end
      default: ;
    endcase
  endtask

  // ===================================================================
  // Main loop
  // ===================================================================
  always @(posedge clk) begin
    bit input_taken;
    bit result_taken;
    if (started && phase != FINISHED) begin
      if (!seeded) begin
        void'($urandom(seed));
        build_ready_pattern();
        reset_remaining = power_on_edges;
        // A gap between strips must not delay a record, so the strip gap
        // mode keeps the latency bound.
        latency_checked = gap_mode inside {"none", "strips"} && ready_mode == "always";
        seeded          = 1'b1;
      end
      cycle++;
      input_taken  = pix_tvalid && pix_tready === 1'b1;
      result_taken = res_tvalid === 1'b1 && res_tready;

      track_reset();
      check_ports();
      if (result_taken && reset_seen && phase != FINISHED)
        check_result();

      // activity and throughput
      if (settled)
        refused_cycles += res_tvalid === 1'b1 && !res_tready;
      if (settled && phase == STREAMING) begin
        gap_cycles     += !pix_tvalid;
        stalled_cycles += pix_tvalid && !input_taken;
        if (pix_tvalid && !pix_tuser) begin
          luma_offered++;
          luma_taken += input_taken;
        end
      end

      if (phase != FINISHED) begin
        drive_ready();
        drive_stream(input_taken);
      end

      // A refused result holds the design for a cycle, so the sweep counts
      // only cycles in which it moves on.
      if (sweep_countdown > 0 && !result_refused)
        sweep_countdown--;
      result_refused = res_tvalid === 1'b1 && !res_tready;

      // watchdog
      silence++;
      if (phase != FINISHED && silence > silence_limit) begin
        report_error($sformatf("no result beat for %0d cycles (%0d of %0d received)",
                               silence_limit, received, record_beats));
        finish_run();
      end
      if (phase != FINISHED && cycle > cycle_limit) begin
        report_error($sformatf("run exceeds %0d cycles (%0d of %0d result beats received)",
                               cycle_limit, received, record_beats));
        finish_run();
      end
    end
  end

endmodule
