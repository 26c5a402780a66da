Run run18: make signoff from a clean checkout against the committed record
==========================================================================

One ``make signoff THREADS=8`` in a fresh clone of commit 226c466 (``/work/run18``), with ``build/`` linked to an
empty folder (``/var/cache/dce-run18``) and ``SIGNOFF_ARGS`` unset, started at 00:10:00 and ended at 02:07:07
with status 0. Nothing in the clone changed while it ran. Commit 226c466 is e867c99's design, constraints and
flow, with ``runs/signoff.csv`` holding run17's figures (``runs/run17.rst``, Record).

Sign-off
--------

The step ``signoff`` gave ``SIGNOFF PASS dce: 32 passed; not applicable: rebuilt, levels``, with ``record`` at
21 of 21 items (``runs/excerpts/signoff-final-run18.txt``), and every project step passed
(``runs/excerpts/make-signoff-summary-run18.txt``). Its figures line equals run17's, digit for digit: power at
the workload 43.191 mW, setup +0.16681 ns, hold +0.066118 ns, 24,246 timed and 2,064 excepted endpoints, 40,571
synthesized cells, cell area 6.9936e+05 um2, wire length 2.2946e+06 um.

Databases and views
-------------------

The base variant's ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` are
byte-identical to run15's, and the ECO's ``6_final.odb`` to run17's (sha256 2b4cf92e...). The views' manifest
names commit 226c466 (tree clean); of the views, the SPEF of each corner differs from run17's only in its
``*DATE`` line and the GDS in 2,160 bytes (not read further), and the rest are byte-identical.
``clock-report`` gives run17's figures: ``core_clk`` mean insertion 2.781 ns slow and 1.149 ns fast, skew 0.307 /
0.167 ns, macro clock advance 1.182 / 0.495 ns at least.
