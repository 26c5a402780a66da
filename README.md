# Otorohanga-DCE

`dce` is the Doppler centroid and ambiguity estimator of a spaceborne SAR processor. It takes range-compressed
lines of 2,048 complex samples over AXI4-Stream, correlates every line with the one before it over 32-bin range
blocks and an azimuth block of up to 1,024 pulses, resolves the PRF ambiguity from two range sub-looks, fits a
weighted quadratic in range, and sends 64 centroids and three coefficients out over a 64-bit AXI4-Stream. It is
configured over APB, which also starts a built-in test of the six SRAM macros and reads its result. The block is
flat on IHP SG13G2, at 115 MHz, with four 512x64 and two 256x64 SRAM macros and about 32,000 logic cells.

![layout of dce](runs/layout.png)

`runs/layout.png` is run10's GDS with its ECO (release 1.2, the released layout), drawn by
`scripts/layout_picture.py` (command in `runs/README.rst`); run17's, with the Metal5 straps clear of the via
stacks' pads, is `runs/layout_run17.png`, run14's, with the antenna diodes at the SRAMs, is
`runs/layout_run14.png`, run13's, of the repaired RTL below, is `runs/layout_run13.png`, run11's, of release 1.3,
which is not cut, is `runs/layout_run11.png`, run8's is `runs/layout_run8.png` and release 1.1's is
`runs/layout_run7.png`.

## Sign-off of the head

`runs/signoff.csv`, the record that sign-off's `record` check compares each run with, holds run17's figures:
power 43.191 mW at the workload, setup +0.16681 ns, hold +0.066118 ns, 2,064 excepted of 24,246 timed
endpoints and 40,571 synthesized cells, written by `signoff run signoff/dce.toml --record` on run17's layout
(`runs/excerpts/signoff-record-run17.txt`). Run18, one plain `make signoff THREADS=8` from a clean checkout of
commit 226c466 (`SIGNOFF_ARGS` unset, `build/` empty), gave `SIGNOFF PASS dce: 32 passed; not applicable:
rebuilt, levels`, with `record` at 21 of 21 items, and every project step passed (`runs/run18.rst`). The commits
after 226c466 change only documents and run records. Release 1.2's record is the file at its release commit
94d0dd5 (run10's figures), where `--release` reads it.

## Metal5 straps clear of the via stacks (run17)

![layout of dce, run17](runs/layout_run17.png)

On the layout of commit 348cd59 the Metal5 pad that each rail's via stack to TopMetal1 leaves on its rail stood
0.21 um beside a 4.0 um Metal5 strap at 576 places, where the kit's M5.e asks 0.24 um beside a line wider than
0.39 um over a parallel run of more than 1.0 um (`dce:drc:rule/M5.e`). Sign-off's drc passed them: the kit's
KLayout deck checks M5.e as the space between the metal and its own wide part, and there a pair of two wide
shapes is shielded by the shapes' own copies. The Metal5 straps now sit 0.63 um lower (offset 11.97 um, commit
0d2ce10), where every such pad overlaps a strap or stands 0.84 um or more from one (`doc/specification.rst`,
Power grid).

The grid moved the placement, and run15, the clean `make signoff` of 0d2ce10, failed sign-off on setup
(-0.056 ns into eight SRAM bit-mask pins) and on one register output at 300.1 fF against 300 fF
(`runs/run15.rst`). The ECO had put two more buffer stages on the bit-mask chain: the flow's timer counts the
antenna diodes at the SRAM pins as loads and read a fanout of 9 where sign-off reads 5. The ECO now runs two
rounds, the second on the first round's extracted wires, and holds a net that is over the fanout limit only by
its diodes out of `repair_design` (commits a598cdb and e867c99; `doc/specification.rst`, Clock tree).

Run17 is the ECO, views, sign-off and project steps of commit e867c99 on run15's routed base, run in the order
and with the commands of `make signoff` after its `final` step (`runs/run17.rst`); the base is what a clean
checkout builds, byte for byte (run16's base stages, then stopped). It gave `SIGNOFF PASS dce: 31 passed; not
applicable: rebuilt, levels, record` (record not compared: the run wrote it), and every project step passed
(`runs/excerpts/signoff-final-run17.txt`, `runs/excerpts/make-signoff-summary-run17.txt`). It is not a clean
`make signoff`; run18 is (Sign-off of the head).

| Figure | Target | run17 | run15 | run14 | Source |
|---|---|---|---|---|---|
| `dce:drc:rule/M5.e`: Metal5 pairs under 0.24 um beside a line over 0.39 um wide, parallel run over 1.0 um | none | 0 | 0 | 576 (on the rebuilt layout of 348cd59, run14's flow) | the kit's deck with that check unshielded, by hand |
| sign-off | `SIGNOFF PASS` | PASS, 31 passed | FAIL: slack, electrical | PASS | `signoff` |
| setup and hold, both modes, every corner | at or above zero | +0.167 / +0.066 ns | -0.056 / +0.066 ns | +0.175 / +0.052 ns | `signoff`, slack |
| capacitance at the slow corner | within the Liberty's limits | within | one register output at 300.1 fF (300) | within | `signoff`, electrical |
| power at the workload, typical | at most 44.0 mW (locked goal) | 43.191 mW | 43.256 mW | 43.028 mW | `signoff`, power and goals |
| `core_clk` mean insertion on the views, slow | release 1.3's window 1.84 to 2.5 ns | 2.781 ns (fast 1.149 ns): 0.281 ns above the window | 2.781 ns | 2.513 ns | `clock-report` step |
| `core_clk` skew on the views, slow / fast | at most 0.40 / 0.25 ns | 0.307 / 0.167 ns | 0.306 / 0.166 ns | 0.315 / 0.143 ns | `clock-report` step; `signoff`, goals |
| static IR per rail at the workload, VSS / VDD | under 3% (sign-off) | 0.037% / 0.035% | 0.037% / 0.035% | 0.031% / 0.044% | `signoff`, ir |
| global route, DRC, LVS | no overflow, 0, pass | none (23.71%, run15's base), 0, pass | none (23.71%), 0, pass | none (23.37%), 0, pass | `5_1_grt.log`; `signoff`, drc and lvs |

The M5.e figures come from the kit's deck with its space-beside-a-wide-line checks made unshielded, run by hand
outside the repository; its recipe and counts, on the floorplans and layouts named here and on the floorplan
databases of releases 1.0 to 1.2, are in `runs/excerpts/metal-space-run17.txt`. It is not a project check and
`make` does not run it. Releases 1.1 and 1.2 carry the same grid and the same 576 pairs (their floorplan
databases, rebuilt); no release is cut from the new grid. The moved placement put `core_clk`'s mean insertion
0.281 ns above release 1.3's window (run14: 0.013 ns above).

## Antenna diodes at the macros (run14)

![layout of dce, run14](runs/layout_run14.png)

Measured on the GDS with the kit's antenna deck changed to count a driver or diode only from the metal that
joins it, run13's layout (the flow of commit 1d2bb3e) broke the kit's cumulative antenna ratio of 200 on three
nets into SRAM address pins, at 239 to 248 on Metal4, while sign-off's antenna check and the kit's own deck
passed them. `check_antennas` sees an SRAM only through its abstract, and the kit's deck counts a driver once
any metal joins it. The flow now puts an `sg13g2_antennanp` beside every SRAM input and beside every cell
input that an SRAM output drives, before global routing, and again where the repair after global routing or
the ECO splits a net from its diode (`flow/macro_diodes.tcl`; `doc/specification.rst`, Antenna diodes).

Run14 is one `make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of commit 43c8549, the flow
with these diodes (`build/` linked to an empty folder; `runs/run14.rst`). Its step `signoff` gave
`SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record`, and every project step passed
(`runs/excerpts/signoff-final-run14.txt`, `runs/excerpts/make-signoff-summary-run14.txt`). The layout holds
2,153 such diodes and 73 that `repair_antennas` placed, and the stricter deck finds no net over any of the kit's
antenna ratios in its GDS, before or after the ECO (`runs/excerpts/antenna-strict-run14.txt`).

| Figure | Target | run14 | run13 | Source |
|---|---|---|---|---|
| nets over the kit's antenna ratios, driver or diode counted only from the metal that joins it | none over the kit's ratios (200 on each metal) | 0 | 3, at 239 to 248 on Metal4, into SRAM address pins | the stricter deck on the GDS, by hand |
| antenna diodes in the layout | one beside each SRAM input and each gate behind an SRAM output | 2,153 (2,085 before global route, 38 after its repair, 30 in the ECO) and 73 from `repair_antennas` | none at the SRAMs (`repair_antennas`' count not recorded) | `5_1_grt.log`, `6_0_eco.log` (FLW-0964); `eco/6_final.def` |
| power at the workload, typical | at most 44.0 mW (locked goal) | 43.028 mW | 42.827 mW | `signoff`, power and goals |
| clock network power: tree, balancing buffers, gates | release 1.3's aim at most 8.0 mW | 7.863 mW (6.543, 1.034, 0.286) | 7.782 mW | `scripts/power_groups.py` on the sign-off power run |
| `core_clk` mean insertion on the views, slow | release 1.3's window 1.84 to 2.5 ns | 2.513 ns (fast 1.042 ns): 0.013 ns above the window | 2.511 ns | `clock-report` step |
| `core_clk` skew on the views, slow / fast | at most 0.40 / 0.25 ns | 0.315 / 0.143 ns | 0.359 / 0.173 ns | `clock-report` step; `signoff`, goals |
| macro clock advance, slow / fast; macro input hold | at least 0.85 / 0.35 ns; positive | 1.128 / 0.502 ns; 0.765 / 0.323 ns | 1.159 / 0.512 ns; 0.788 / 0.327 ns | `clock-report` step |
| setup and hold, both modes, every corner | at or above zero | +0.175 / +0.052 ns | +0.148 / +0.054 ns | `signoff`, slack |
| static IR per rail, default activity / workload | under 2% | 0.24% / 0.42%; 0.044% / 0.031% | 0.25% / 0.41%; 0.045% / 0.031% | `6_report.log`; `signoff`, ir |
| global route, DRC, LVS | no overflow, 0, pass | none (23.37%), 0, pass | none (23.28%), 0, pass | `5_1_grt.log`; `signoff`, drc and lvs |

Sign-off's antenna check does not see these nets, so the figure in the antenna row comes from the deck above, run
by hand on run14's GDS; its recipe and counts are in `runs/excerpts/antenna-strict-run14.txt`. It is not a
project check and `make` does not run it. No release is cut from run14: release 1.2's layout (run10), the
released one, has none of these diodes and was not measured with this deck, so the same kind of fault may stand in
it.

## Repaired RTL (run13)

![layout of dce, run13](runs/layout_run13.png)

Three defects of release 1.2's RTL, seen at the ports, are repaired in the RTL of commit 59a2a48 and laid out
again by run13 on release 1.3's flow (the trunk and the fanout split of run12), which the locked power goal of
44.0 mW needs:

- A block ends 29 `clk` cycles after its last beat whatever the stream does after it (DR-41). Before, a stream
  that stopped one to three beats into the next line held the block's last sub-look samples, so the frame waited
  for more beats, and a memory test started meanwhile dropped the block without a sign. In each of the four
  cycles after TLAST the splitter's delay line now moves without a beat by a flush step that passes the next
  line's held first beats (`doc/specification.rst`, Sub-look timing).
- CENTROID saturates at -2^23 at ambiguity -128 with a negative fraction, where it wrapped to about +127.7 PRF
  (DR-42). The reference model follows.
- APPLIED takes ENABLE and BLOCK_LENGTH from the configuration transfer when it is acknowledged, one `pclk` cycle
  before CONFIG_PENDING falls, so the first APPLIED read after CONFIG_PENDING reads 0 shows the values written
  (DR-43). The status transfer no longer carries them.

Each defect has a bench run that failed on release 1.2's RTL and passes on the repaired RTL: `block_pause`,
`centroid_limit` (scene `tests/scenes/centroid_limit`) and `applied_pending`, and `line_start_pauses` (scene
`tests/scenes/line_edges`) checks that pauses in the first beats of a line leave every frame unchanged
(`tb/README.rst`). Signoff takes at most twelve bench runs, so each new run follows an existing one in the same
simulation (`+then=NAME`). No ECO patch or metal change was made for the repairs.

Run13 is one `make signoff THREADS=6 SIGNOFF_ARGS=--record` from a clean checkout of commit 59a2a48 (`build/`
linked to an empty folder, nothing in its clone changed while it ran; `runs/run13.rst`). Every project step
passed, and its step `signoff` failed on one check, crossings: synthesis now names the configuration crossing's
held-data registers `src_held`, after the new output that feeds APPLIED, and the crossing list named them
`held_data`. Commit b50c54b renames the entry, and `signoff run signoff/dce.toml --record` on run13's layout from
commit c945c76, which also holds the new bench runs, gave `SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record`
(`runs/excerpts/signoff-run13-c945c76.txt`). The bench's later fold into shared tasks (commit 1736631) passed
bench, gate-level simulation, coverage and mutants again on run13's layout. No release is cut from run13: release 1.2 (run10) stays the
released layout.

| Figure | Target | run13 | run12 (release 1.3 flow, release 1.2 RTL) | Source |
|---|---|---|---|---|
| block end, frame, memory test after a pause of 1 to 3 beats | 29 cycles after the last beat; frame within 20,029 cycles; frame before the test | met on RTL and final netlist | not met (release 1.2 RTL) | `signoff`, bench and gatesim (`block_pause`) |
| CENTROID at ambiguity -128 and a negative fraction; APPLIED after CONFIG_PENDING | 0x800000; the written values | met on RTL and final netlist | not met | `signoff`, bench and gatesim (`centroid_limit`, `applied_pending`) |
| power at the workload, typical | at most 44.0 mW (locked goal) | 42.827 mW | 43.449 mW | `signoff`, power and goals |
| clock network power: tree, balancing buffers, gates | release 1.3's aim at most 8.0 mW | 7.782 mW (6.460, 1.036, 0.286) | 8.236 mW | `scripts/power_groups.py` on the sign-off power run |
| `core_clk` mean insertion on the views, slow | release 1.3's window 1.84 to 2.5 ns | 2.511 ns (fast 1.042 ns): 0.011 ns above the window | 2.471 ns | `clock-report` step |
| `core_clk` skew on the views, slow / fast | at most 0.40 / 0.25 ns | 0.359 / 0.173 ns | 0.327 / 0.165 ns | `clock-report` step; `signoff`, goals |
| macro clock advance, slow / fast; macro input hold | at least 0.85 / 0.35 ns; positive | 1.159 / 0.512 ns; 0.788 / 0.327 ns | 1.216 / 0.511 ns; 0.915 / 0.348 ns | `clock-report` step |
| setup and hold, both modes, every corner | at or above zero | +0.148 / +0.054 ns | +0.258 / +0.065 ns | `signoff`, slack |
| static IR per rail, default activity / workload | under 2% | 0.25% / 0.41%; 0.045% / 0.031% | 0.21% / 0.32%; 0.045% / 0.033% | `6_report.log`; `signoff`, ir |
| cells, scan | at most 62,000; eight chains within one flip-flop | 31,994 logic cells (40,571 synthesized); 640 x 4, 639 x 4 | 31,859 (40,274); 642, 641 x 7 | `signoff`, size; `check-floorplan` step |
| latency, line rate, memory test, planted faults | 5 cycles (at most 7); 2,048 cycles a line; 20,483 cycles; 88 of 88 | 5 on RTL and both netlists; 2,048; 20,483; 88 of 88 on RTL and final netlist | the same | latency and memory-faults steps; `signoff`, bench |
| global route, DRC, LVS | no overflow, 0, pass | none (23.28%), 0, pass | none (23.33%), 0, pass | `5_1_grt.log`; `signoff`, drc and lvs |

Open items of the repaired RTL:

- The register mean insertion, 2.511 ns at the slow corner, is 0.011 ns above release 1.3's window. The new
  clock gates and the changed placement moved the tree, and no run tuned it again.
- The bench sees a sub-look error only through AMBIGUITY, which is rounded, so a small error of the flush could
  pass; `line_start_pauses` uses a scale of 0xFFFFFF to make it visible (`tb/README.rst`).
- Every open item of releases 1.3 and 1.2 below stays, the five surviving mutants among them.

## Release 1.3 (not cut)

![layout of dce, run11](runs/layout_run11.png)

`runs/layout_run11.png` is run11's GDS with its ECO, drawn in the same way as `runs/layout.png`.

Release 1.3 carries the core clock by a designed trunk and shallow local trees, to cut the clock network's power
and the registers' insertion delay (`doc/specification.rst`, Clock tree). The function, RTL, bench, ports, pin
order, outline, macro placement, constraints and power grid are release 1.2's, and the synthesized netlist is
run10's byte for byte. From the `clk` pin a root `sg13g2_buf_16` drives five junctions and eight taps placed in
the register clusters of run10's placement; the trunk's long nets are timed on TopMetal1 and Metal5 at the tree
stage; the tree builder builds only below the taps and the clock gates, at 290 um between buffers, with
`sg13g2_buf_2` leaves and `sg13g2_buf_4` branches; and the balancing stops at the latest register's arrival,
with the floor for the macros' advance taken once at the root. The trials are in `runs/trials_1_3.rst`.

**Release 1.3 is not cut.** Run11, one `make signoff` from a clean checkout of commit e29e049 (`build/` linked
to an empty folder, 8 threads, `SIGNOFF_ARGS=--record`, nothing in its clone changed while it ran;
`runs/run11.rst`), met the power goal and every clock target but the clock network's aim, and its sign-off
failed on `electrical`: the roots of 26 gated subtrees drive 16 to 32 leaf buffers, over the Liberty's fanout
limit of 8. The plan asks for at most eight loads on every clock driver, and the tree-stage trials did not
check it. Commit b0875d3 splits such drivers' loads under new buffers (`flow/clock_fanout.tcl`); trial t50 left
no clock driver over eight at the tree stage for the same skew and mean, and, taken through routing, the ECO and
the views, passed sign-off's electrical, slack, corners, frozen, clocks and power checks (43.449 mW; skew
0.327 / 0.165 ns, mean 2.471 ns; `runs/trials_1_3.rst`, `runs/excerpts/t50-routed.txt`). Run12, one clean
`make signoff` of commit 00d445b, which holds that split (same settings as run11), reproduced t50's tree byte for
byte and gave `SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record` with every project step
passing (`runs/run12.rst`). Its clock network takes 8.236 mW, so the aim of 8.0 mW stays missed after three
different attempts, and release 1.3 is not cut. Release 1.2 (release commit 94d0dd5, run10) stays the released
layout.

| Figure | Target of release 1.3 | run12 | run11 | run10 (release 1.2) | Source |
|---|---|---|---|---|---|
| power at the workload, typical | at most 44.0 mW (locked goal) | 43.449 mW | 43.405 mW | 46.126 mW | `signoff`, power and goals |
| clock network power: tree, balancing buffers, gates | read by group; aim at most 8.0 mW | 8.236 mW (6.916, 1.046, 0.274): aim missed, pending row | 8.188 mW (6.810, 1.104, 0.274): aim missed, pending row | 10.853 mW (9.475, 1.086, 0.292) | `scripts/power_groups.py` on the sign-off power run |
| `core_clk` mean insertion on the views, slow | 1.84 to 2.5 ns | 2.471 ns (fast 1.008 ns) | 2.495 ns (fast 1.026 ns) | 3.389 ns (fast 1.394 ns) | `clock-report` step |
| `core_clk` skew on the views, slow / fast | at most 0.40 / 0.25 ns | 0.327 / 0.165 ns | 0.288 / 0.150 ns | 0.304 / 0.155 ns | `clock-report` step; `signoff`, goals |
| macro clock advance, slow / fast; macro input hold | at least 0.85 / 0.35 ns; positive | 1.216 / 0.511 ns; 0.915 / 0.348 ns | 1.237 / 0.527 ns; 0.867 / 0.332 ns | 2.423 / 0.990 ns; 2.002 / 0.775 ns | `clock-report` step |
| setup and hold, both modes, every corner | at or above zero | +0.258 / +0.065 ns | +0.276 / +0.060 ns | +0.394 / +0.055 ns | `signoff`, slack |
| clock drivers within the Liberty's fanout of 8 | every one | every one | 26 over (16 to 32): sign-off failed | every one | `signoff`, electrical |
| static IR per rail, default activity / workload | under 2% | 0.21% / 0.32%; 0.045% / 0.033% | 0.20% / 0.32%; 0.044% / 0.033% | 0.20% / 0.32%; 0.051% / 0.035% | `6_report.log`; `signoff`, ir |
| synthesized netlist, ports, pin order, outline | unchanged | as run11; `4_1_cts.odb` equal to t50's | `1_2_yosys.v` and `3_place.odb` byte-identical to run10's; die 2,716,121 um2 | run10 | `runs/excerpts/rebuild-run10-placement.txt`; `signoff`, goals |
| scan, memory test, planted faults, latency | as release 1.2 | every project step passed | every project step passed: four-state, scan shift (642, 641 x 7), 88 of 88 planted faults on RTL and final netlist, 5 cycles on RTL and both netlists, 20,483 test cycles | as listed under release 1.2 | `make signoff` steps |
| global route, DRC | no overflow, 0 | none (23.33%); 0 | none (23.23%); 0 | none (23.05%), 0 | `5_1_grt.log`; `signoff`, drc |
| clock buffers: trunk, branches, leaves, delay | read against run10 | not read | 14, 298, 1,012, 727 | none, 621, 1,017, 491 | `make clock-roles`, `runs/excerpts/clock-roles-run10-run11.txt` |
| hold cells after the tree / in the hand-off netlist | read against run10 | 395 / 574 | 307 / 533 | 660 / 826 | `4_1_cts.log`; `scripts/power_groups.py` |

The shorter insertion lands on the chip (DR-40): a chip timed for release 1.2 delivers `clk` 3.389 ns (slow) and
1.394 ns (fast) ahead of its neighbours, and with run11's tree the block's registers fire 0.894 ns (slow) and
0.368 ns (fast) earlier. Release 1.3 replaces release 1.2 in a chip only with the chip's tree rebalanced to the
new arrivals (`doc/integration.rst`, Clocks and resets).

Open items of release 1.3:

- The clock network's aim of 8.0 mW is missed (8.236 mW in run12, 8.188 mW in run11), listed in `signoff/pending` with the attempts
  and what limits it.
- The router does not hold the trunk to TopMetal1 and Metal5: in run11 it took Metal3 and Metal4 for parts of it,
  and the registers' mean came out 0.158 ns later on the extracted base than the tree stage's estimate. Routing
  the trunk first, or a rule that holds it, is not done.
- Signal nets still reach TopMetal1 (global-route TopMetal1 demand 2,348 in run11, 3,170 in run10): the trunk
  made no room for a well-founded attempt to hold them to Metal5.
- The clock trim's own reading after it removes a chain buffer times the rewired net without its wire, so the
  registers below read early (run10: 0.035 ns under the window; `runs/excerpts/trim-reading-run10.txt`). Run11's
  reading ended inside the window. The views, extracted after the ECO's routing, are what sign-off judges.
- Every open item of release 1.2 below stays: five surviving mutants, the memory test's coverage gaps, static IR
  and power.

## Release 1.2

Release 1.2 adds a built-in test of the six SRAM macros: March C- on two data backgrounds, through the macros'
functional inputs at 115 MHz, started and read over APB with a flag for each macro (`doc/interface.rst` and
`doc/integration.rst`, Memory test). The estimator's function, ports, pin order, outline, macro placement,
clocks, modes and port budgets are those of release 1.1.

Release 1.2 is signed off by run10 and cut from its layout. Run10 is one `make signoff` from a clean checkout of
commit 2702cbf, with `build/` linked to an empty folder, 8 threads, `SIGNOFF_ARGS=--record` and nothing in its
clone changed while it ran (15:35:11 to 19:14:27, `runs/run10.rst`). Its step `signoff` gave `SIGNOFF PASS dce:
31 passed; not applicable: rebuilt, levels, record`, and every project step passed
(`runs/excerpts/make-signoff-summary-run10.txt`). `signoff run signoff/dce.toml --release` on run10's layout, from
a clone of commit bcb9ca8 (which adds run10's `runs/signoff.csv`) with its own `--out`, gave `SIGNOFF PASS dce:
32 passed; not applicable: rebuilt, levels` (`runs/excerpts/signoff-release-run10.txt`). The release commit is
94d0dd5, which adds these notes; its RTL, bench, constraints, flow scripts and configuration are those of 2702cbf.
Run9, the run before, failed on one data slew, one clock slew and 0.443 ns of skew, which the ECO's clock trim
and slew guard of 2702cbf address (`runs/run9.rst`); run8 failed on setup and skew, which the multiplier fence
addresses (`runs/run8.rst`, `runs/trials_1_2.rst`).

| Figure | Target of release 1.2 | run10 | run7 (release 1.1) | Source |
|---|---|---|---|---|
| memory test | all six macros in full, March C- on two backgrounds at 115 MHz through the functional inputs, a result per macro over APB | built and passing on RTL and netlists | none | `signoff`, bench and gatesim |
| test length | the specification's count, printed by the bench and readable in MEMORY_RESULT | 20,483 cycles (`FIGURE memory_test_cycles`) | none | `signoff`, bench |
| planted faults | every fault of the list on its own macro alone, RTL and final netlist; fault-free run passes | 88 of 88 and the fault-free run, on RTL and final netlist | none | `memory-faults-rtl` and `memory-faults-final` steps |
| ports, pin order, outline | unchanged; die 2018.40 by 1345.68 um (goal at most 2,716,300 um2) | unchanged, 2,716,121 um2 | as run10 | `signoff`, goals; `check-pin-order` step |
| cells | at most 62,000; utilization reported | 31,859 logic cells; 54.4% after placement | 30,559 logic cells; 52% | `signoff`, size; `check-floorplan` step |
| power at the workload, typical | at most 47.0 mW | 46.126 mW | 44.774 mW | `signoff`, power and goals |
| setup and hold, both modes, every corner | at or above zero | +0.394 / +0.055 ns | +0.142 / +0.046 ns | `signoff`, slack |
| `core_clk` skew on the views, slow / fast | at most 0.40 / 0.25 ns | 0.304 / 0.155 ns; 0.291 ns after the tree | 0.363 / 0.187 ns | `clock-report` step; `signoff`, goals |
| static IR, default activity / workload, per rail | under 2% | 0.20% / 0.32%; 0.051% / 0.035% | 0.53% / 0.43%; 0.05% / 0.04% | `6_report.log`; `signoff`, ir |
| macro clock advance, slow / fast; macro input hold | at least 0.85 / 0.35 ns; positive | 2.423 / 0.990 ns minimum; 2.002 / 0.775 ns | 2.140 / 0.894 ns; 1.414 / 0.559 ns | `clock-report` step |
| macro input setup slack at placement, slow, less 2.449 ns advance | read against run7's | 1.031 ns | 1.299 ns | `make macro-slack` |
| latency, throughput | 5 cycles (at most 7) on RTL and netlists; 2,048 cycles a line | 5 on RTL, synthesized and final netlists; 2,048 | 5; 2,048 | latency steps; `signoff`, bench |
| scan | eight chains within one flip-flop, every new register in a chain, shifting on the final netlist | 642, 641 x 7 (5,129 flops) | 613 x 4, 612 x 4 | `check-floorplan` and `scan-sim` steps |
| global route, DRC | no overflow, 0 | none (23.05%), 0 | none, 0 | `5_1_grt.log`; `signoff`, drc |

Open items of release 1.2:

- Signal nets still reach TopMetal1: the global router does not hold them to Metal5 once the clock range reaches
  TopMetal1. Run10's global route shows a TopMetal1 demand of 3,170 (run8: 333, run7: 8,771); trial t23, which
  opened Metal2 to TopMetal1 to signals outright, did not improve setup (`runs/trials_1_2.rst`).
- Five mutants of the draw survive the bench: the two of release 1.0, which cannot change a port, and three in
  the memory test's data bits (`tb/README.rst`).
- The memory test does not cover coupling between bits of one word that both backgrounds hold equal, data
  retention or other supply voltages (`doc/specification.rst`, Memory test).
- IR drop and power are static, as in release 1.1.
- `dce:drc:rule/M5.e`: the power grid leaves the Metal5 pad of 576 rail-to-TopMetal1 via stacks 0.21 um beside
  a Metal5 strap, against the kit's 0.24 um, in releases 1.1 and 1.2 alike. Sign-off's drc does not show it;
  the kit's deck with that check unshielded does, on their floorplan databases (see run17 above). The flow from
  commit 0d2ce10 moves the straps clear, and no release is cut from it.

## Release 1.1

Release 1.1 rebuilds the clock tree, the clock routing and the power grid of release 1.0 by design. The
function, ports, pin order, outline, macro placement, constraints and bench are those of release 1.0, and the
RTL differs only in the sub-look correlator's operand gate, now one gate per lane. Run7 is its clean run: one
`make signoff` from a clean checkout of commit 784cb46, with `build/` linked to an empty folder and 8 threads,
and `SIGNOFF_ARGS=--record` because the figures moved; the clone was fast-forwarded during the ECO step to
commit 95aa268, which only removes the skew's pending row (`runs/run7.rst`). It gave `SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record`, and every project step passed. The record is
`runs/run7.rst`, and the tree trials are in `runs/tree_trials_1_1.rst`.

Release 1.1 is cut from run7's layout: `signoff run signoff/dce.toml --release` on it, from commit 1817eb2 (which adds run7's `runs/signoff.csv`), gave `SIGNOFF PASS dce: 32 passed; not applicable: rebuilt, levels` (`runs/excerpts/signoff-release-run7.txt`). The release commit is 2ac8dea, which adds these notes; its RTL, bench, constraints, flow scripts and configuration are those of 784cb46. Run6 (commit 4efc039) is the earlier clean run of release 1.1, with the same tree stage but
clock nets held to Metal5; its slow-corner skew, 0.484 ns, missed the target (`runs/run6.rst`).

| Figure | Target of release 1.1 | run7 | run6 | run4 (release 1.0) | Source |
|---|---|---|---|---|---|
| power at the workload, typical corner | at most 47.0 mW (locked goal) | 44.774 mW | 45.625 mW | 55.727 mW | `signoff`, power and goals |
| `core_clk` skew on the hand-off views, slow / fast | at most 0.40 / 0.25 ns | 0.363 / 0.187 ns | 0.484 / 0.240 ns | 0.676 / 0.347 ns | `clock-report` step; `signoff`, goals (slow) |
| `core_clk` skew after the tree, slow | at most 0.235 ns | 0.221 ns | 0.221 ns | 0.511 ns | `make clock-sinks` on `4_1_cts.odb` (run7's is run6's, byte for byte) |
| static IR, flow's default activity, VDD / VSS | under 2% | 0.53% / 0.43% | 0.53% / 0.43% | 2.12% / 3.55% | `6_report.log` of the ECO |
| static IR, workload, VDD / VSS | under 2% | 0.05% / 0.04% | 0.05% / 0.06% | 0.19% / 0.17% | `signoff`, ir |
| macro clock advance, slow / fast | at least 0.85 / 0.35 ns | 2.14 / 0.89 ns minimum | 2.08 / 0.84 ns minimum | 1.37 / 0.62 ns minimum | `clock-report` step |
| setup and hold, both modes, every corner | at or above zero | +0.142 / +0.046 ns | +0.150 / +0.062 ns | +0.144 / +0.079 ns | `signoff`, slack |
| global route, DRC | no overflow, 0 | none (21.76% of tracks, TopMetal1 counted), 0 | none (25.79%), 0 | none, 0 | `5_1_grt.log`, `signoff` drc |

Every target of release 1.0 below still holds in run7 unless the open items say otherwise.

Open items of release 1.1:

- The global router does not hold signal nets to Metal5 once the clock range reaches TopMetal1, so 167 signal
  nets have wires on TopMetal1 as well as 24 clock nets (counted on the routed base, which is byte-identical to
  trial t17a's). No measured figure asks for signals there, and the plan lets them leave Metal5 only where a run
  shows the need (`runs/tree_trials_1_1.rst`).
- The open items of release 1.0 below still stand.

## Release 1.0

The release is signed off by run4: one `make signoff` from a clean checkout of commit 73f9e88, with `build/`
linked to an empty folder and 8 threads. It gave `SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels,
record` (record because the run wrote `runs/signoff.csv` with `--record`), and every project step in it passed.
`signoff run signoff/dce.toml --release` on the same layout gave `SIGNOFF PASS dce: 32 passed; not applicable:
rebuilt, levels`. The release commit, 67fd516, has the same RTL, bench, constraints, flow scripts and configuration as
73f9e88. The record is `runs/run4.rst`, and the release notes are `doc/release_notes.rst`.

| Target | Measured in run4 | Source |
|---|---|---|
| `clk` 115 MHz (8.695 ns), setup at the slow corner with 5% OCV and 3% uncertainty | worst setup slack +0.144 ns over both modes and all corners | `signoff`, slack |
| hold at every corner, 50 ps uncertainty | worst hold slack +0.079 ns | `signoff`, slack |
| `pclk` 50 MHz asynchronous, scan shift 25 MHz | crossings bounded in `func`; in `scan_shift` both clocks timed as one shift clock, the lockup latch with setup and hold at both corners | `signoff`, slack, crossings, constrained; `make lockup-report` |
| port budgets: 3.5 ns samples, 3.9 ns estimates, 11 ns APB | constrained and met | `signoff`, constrained, slack |
| one 2,048-bin line every 2,048 cycles | 2,048 cycles per line | `signoff`, bench |
| about 31,000 cells, at most 62,000 | 30,559 logic cells (buffers and ties aside) | `signoff`, size |
| sample to lag-one product in at most 7 cycles | 5 cycles on RTL, synthesized and final netlists | `make signoff`, latency steps |
| full scan, eight chains balanced to one flop | 613, 613, 613, 613, 612, 612, 612, 612; every chain shifts on the final netlist | `check-floorplan`, `scan-sim` steps |
| clock gating throughout | 77 gates; 95.7% of `core_clk` flops and 90.2% of `apb_clk` flops gated | `clock-report` step |
| outline 1.5:1, long side south, 52% starting utilization | die 2018.40 by 1345.68 um (2,716,121 um2, goal at most 2,716,300), core 1985.76 by 1323.00 um at 52% | `signoff`, goals; `check-floorplan` step |
| Metal1 to TopMetal1 | routed within them, 0 DRC, 0 antenna violations in sign-off's check, which does not see the nets into the SRAMs (see run14) | `signoff`, routing, drc, antenna |
| static IR drop under 3% per rail | 0.19% on VDD and 0.17% on VSS, fed at the TopMetal1 pin shapes | `signoff`, ir |
| macro clock ahead of the registers for macro input hold | 1.37 to 1.82 ns slow, 0.62 to 0.82 ns fast; macro input hold slack 0.568 and 0.306 ns | `clock-report` step |
| no RM_IHPSG13_1P_1024x64 in any view | none in the netlists, abstract, GDS and timing models | `check-withdrawn` step |
| LVS, equivalence with synthesis and RTL, gate-level simulation | pass | `signoff`, lvs, equiv, rtl, gatesim |
| power | 55.7 mW from the sustained-workload activity (typical corner) | `signoff`, power |

Closed in this release: the shift-mode timing of the lockup latch, the die at 1.5:1, the figures of `doc/` from
run4, the `release_now` mutant (caught by the bench run `overrun_boundary`), and the clock skew, which leaf
balancing took from 0.791 to 0.676 ns at the slow corner on the hand-off views (`runs/tree_trials.rst`).

Open items:

- Two mutants survive the testbench (`u_config_crossing.u_request_sync.stage2` and `u_phase_unit.vector_load`,
  both never reset). Probes at the ports found no difference for either, but neither is proved equivalent. The
  mutants check passes with them (29 of 30 and 19 of 20 caught).
- `core_clk` still spreads over 0.676 ns at the slow corner and 0.347 ns at the fast corner. The sub-look operand
  gate's net spans both lanes and sets the latest arrivals. Run4 has 1,470 hold buffers, 209 more than run3,
  most of them for the 0.15 ns hold margin on scan-chain hops.
- IR drop is static. Sign-off feeds the grid at every TopMetal1 pin shape. The effect of the chip's TopMetal2
  pitch is an estimate (`doc/integration.rst`, Supplies). Power leaves out glitches, since the activity comes
  from a zero-delay run.
- The memories cannot be tested from the ports: their BIST inputs are tied off inside the wrappers.

## Hand-off

`make views` writes the views into `build/views/` from the ECO's final database: GDS, LEF abstract, netlists
with and without supplies, SPEF of each corner, Liberty models of `func` and `scan_shift` at each corner, SDC
of each mode, the pin-order view `dce_pins.txt`, the models' check against the block (`model_check.txt`) and
`manifest.txt`, which gives every view's size and sha256, the commit and the source database. The views of the
release 1.1 are those of run7 (manifest of commit 95aa268, database sha256 85dbe028...). Run10's views, of
release 1.2, name commit 2702cbf and database sha256 ea356fe6...; run17's, with the Metal5 straps clear of the
via stacks, name commit e867c99 (tree clean) and database sha256 2b4cf92e..., and run18's, from a clean
checkout of 226c466, name that commit (tree clean) and the same database; run14's, with the antenna diodes at the
SRAMs, name commit 43c8549 (tree clean) and database sha256 53e125e3...; run13's, of the repaired RTL, name commit
59a2a48 (tree clean) and database sha256 366d72da...; run11's, of release 1.3, which is not cut,
name commit e29e049 (tree clean) and database sha256 84565e1d...; run8's name 34a8117 and
b9d40c1b...; those of release 1.0
are run4's (manifest of commit 73f9e88, database sha256 f3ecc7b6...). `doc/integration.rst` says how the chip
uses them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, integration notes, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file, top `dce` |
| `model/` | bit-exact reference model, scene generator and its tests |
| `tb/` | self-checking testbench |
| `tests/` | generated scenes (`tests/cases/`), four-state and scan-shift netlist benches, planted faults |
| `flow/` | constraints (`dce.sdc`) and the OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | outline derivation, floorplan and placement checks, latency bound, clock reports and tree-stage reports, pin order, timing-model check, manifest, IR feed estimate, withdrawn-macro check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, report excerpts and the layout picture |

## Tools

The project needs the tools installed on the build machine: OpenROAD-flow-scripts in `/opt/orfs/flow`, OpenROAD,
Yosys (with `read_slang`), Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and the IHP SG13G2 kit in
`/opt/pdk`. Sign-off is the machine's `signoff` command. Only its `SIGNOFF PASS` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | test command: lock, design, bench, coverage and mutants by `signoff`, the model and pin-order tests, the planted memory faults and the latency bound on RTL, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make final` | RTL to GDS (`build/flow/.../base/6_final.gds`) |
| `make eco` | ECO on the routed database, written as the flow variant `eco` |
| `make views` | hand-off views: GDS, LEF abstract, netlists, SPEF of each corner, Liberty of each mode and corner, SDC of each mode, pin order, the models' check against the block and a manifest |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/dce.toml` and the project's own checks |
| `make clock-report`, `make lockup-report` | clock tree figures, and the lockup latch's paths in shift, on the views |
| `make memory-faults` | the planted-fault step of the memory test on the RTL, or on a netlist with `NETLIST=` |
| `make macro-slack`, `make pin-faces` | setup slack into the macros' inputs, and global-route usage in front of their pin faces |
| `make repeater-distance`, `make tap-depths`, `make tree-power`, `make clock-roles`, `make delay-chains` | a clock buffer's longest wire within the tree's slew aim on each layer at the slow corner; the depth of each tap's and gate's subtree below the core clock's trunk (`TAP_DEPTHS_STRIP=1` without the balancing buffers); power by group of a tree database at the workload's activity recorded by a sign-off power run (an estimate); clock buffers by role; balancing chains by what they stand in front of |
| `make clock-sinks`, `make ir-feed`, `make grid-current` | registers by clock arrival and by gate on a tree database (`SINKS_ROUTES=global` on fresh global routes); static drop under several feed models on the views, with the chip's straps' own drop; the worst local current of the routed base |

`.ci/run` calls `make ci`. `THREADS` sets the thread count of every flow stage (8 by default). `build/` may be
a link to a cache folder.

## RTL freeze

The RTL is frozen at commit 1407f1c. The outline was derived from that netlist at 52% starting utilization
(see `doc/specification.rst`, Floorplan). A later RTL change needs a reason from a report, a review or a failing
test. The one change since, at commit 3fa3b2f, splits the sub-look correlator's operand gate into one
gate per lane, because the clock-sink report showed the shared gate's registers on both lanes, 530 um apart,
arriving latest (2.78 to 2.94 ns against a mean of 2.48 ns). Release 1.2 adds the memory test
(`rtl/memory_bist.sv` and the selections, compares and registers that serve it), which the release's plan asked
for because neither a tester nor the system in orbit could test the macros; the outline was kept and not
derived again. Commit 59a2a48 repairs three defects that bench runs showed at the ports (DR-41 to DR-43).
