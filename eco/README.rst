Engineering change A in metal
=============================

These files made engineering change A of release 1.3 in metal, on the
routed base layout with its spare cells: the change's RTL and bench
patches, the change script on the routed database, and the make
include that runs them. The metal-change method's scripts stand in
``scripts/`` beside them: the register cone comparison
(``cone_diff.py``, with its test ``eco/test_cone_diff.py``), the control
point search (``eco_control.py``), the patched source list
(``eco_sources.py``) and the spare cell drawing (``spare_picture.tcl``).

They are kept as they were at commit 2f7c2d8, which is the commit at
which they run: there ``make eco`` builds the change, ``make
eco-handoff`` its hand-off views and ``make doc-spare-image`` its
drawing, and ``signoff/sundance_scd_eco.toml`` signs it off (Run 10).

The current layout needs none of them, since change A is part of the
RTL from release 2.0 on. The Makefile does not include ``eco.mk``, and
the test stands outside ``tests/``, so neither ``make`` nor CI runs
these files at this commit, and the patches do not apply to the
current RTL. ``python3 -m pytest eco`` runs the test by hand; at commit
2f7c2d8 it stands in ``tests/``. A later change in metal can start from
them.
