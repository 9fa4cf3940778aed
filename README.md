# Rangitoto-HAG

Rangitoto-HAG is the hit aggregator of the readout ASIC of a 31-PMT optical
module. It takes one 10-bit ADC sample per channel every cycle, finds and
measures pulses, and writes 64-bit hit records into a 4096-word hit store of
sixteen SRAM banks. A time-ordered merge of all hits runs through a
coincidence unit, direction-weighted charge sums and a packer that writes
delta-time-compressed words into the same store, and a valid/ready port
drains it. It is built in IHP SG13G2 at 125 MHz as four channel partitions
(`hag_part`, eight channels and a 512-record FIFO each) and a top (`hag`).

<img src="doc/images/hag_routed.png" width="420" alt="routed top level">

Release 1.4 adds the read-only register `COINC_COUNT` and the ID
0x4841_4702 as an ECO on release 1.3's routed top (`hag_eco1`, run 021):
release 1.3's RTL, testbench and scripts stay as they are, the RTL and
testbench changes are patches in `eco/`, and `flow/scripts/hag_eco1.tcl`
places 142 cells on free sites of release 1.3's final database, moving,
removing and resizing none, and routes 629 nets again. `hag_eco1` gives
SIGNOFF PASS with its own configuration, which includes the top's locked
limits and a `[frozen]` table, also with `signoff run --release`, and the
project's own checks pass on its layout. A clean checkout of b5ee6d5
rebuilt release 1.3's levels with their figures and then release 1.4 with
`make -k signoff` (87 minutes), every check passing. `hag_part` is release
1.3's. Release 1.4's hand-off views come from the ECO's final database and
read back at sign-off's figures (run 022). A clean checkout of 005653c
passed `make -k signoff` again (99.5 minutes) and then `make handoff
handoff-check`.

Release 1.3 is commit 4b59b92, with its sign-off record and documents after
it. It closes the one design target that release 1.2 (commit 016782a, run
019) left open, the top's utilisation after placement: 60.7% against at
least 60%. Both levels pass the sign-off command: `hag_part` and `hag` give
SIGNOFF PASS, with `signoff run --release` too, and a clean checkout of the
release reproduced both (run 020). The top lies within its 7 mm2 outline at
6.88 mm2. Every one of the design's own checks passes.

The placement-stage slack of both levels, which the tree, global routing and
the ECO repair, stands in `signoff/pending` with its figures. Flat timing
across both levels closes in both modes.

## Targets and results

Each figure names the run that measured it, and the table below it the
commit that each run was made from. Run records are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.045 ns (slow), hold +0.094 ns (fast), DRC, LVS, routing and antennas clean | 020 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.125 ns (slow), hold +0.109 ns (fast), DRC, LVS, routing and antennas clean, 134.3 mW on the workload | 020 |
| release bars | `signoff run --release` passes | passes at both levels (29 and 31 checks) | 020 |
| core clock, slow corner | 8.0 ns | met at sign-off in both modes at every corner, both levels | 020 |
| setup and hold uncertainty | 250 ps, 50 ps | in the constraints of both levels and modes | `constraints/` |
| port budgets | ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns | met at both levels' sign-off | 020 |
| utilisation after placement | partitions 62%, top 60% | partition 79.6%, top 60.7% | 020, `make check-floorplan` |
| channels between partitions | at most 40 um | 9.6 um | 020, `make check-floorplan` |
| outline | at most 7 mm2 | 6.88 mm2 (3408.00 x 2018.52 um) | 020 |
| size | about 130,000 cells, `TAPS` 2 to 8 | 129,925 synthesized at `TAPS` = 2: 18,783 a partition, 54,793 the top | 020 |
| store rate | 100% | 100% (`store_rate_pct`, RTL and netlists) | 020 |
| farthest-bank read | at most 7 cycles | 6 cycles, RTL and routed netlist | 020, `make simchecks` |
| idle power | at most 15% of full load | 13.6% on the routed netlists with their clock trees and extracted parasitics (13.11 mW against 96.18 mW) | 020, `make simchecks` |
| static IR drop | 1.5% per rail in a partition, 1.5% at the top | 0.10% in the partition, 0.12% at the top | 020 |
| electromigration | within the LEF's DC limits | 14.3% of the limit in the partition, 15.5% at the top | 020, `make layoutchecks` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide in the top's GDS, none closer than 5 um to one | 020, `make layoutchecks` |
| four-state reset | no control output unknown after reset | none, on the RTL and on the top's routed netlist | 020, `make simchecks` |
| flat timing across both levels | closes in every mode | closes: func setup +0.045 ns (slow), hold +0.094 ns (func and shift, fast), extracted parasitics of both levels, 169,272 cells | 020, `make layoutchecks` |
| coverage | 90% of lines and branches | 99.9% and 98.7% at the top, 99.7% and 98.4% in the partition | 020 |
| mutants caught | 85% of 30, 70% of 20 | top 27 and 19, partition 29 and 19; the survivors are caught by the stage bench or proved equal to the RTL (`make formal`), one of them under the specification's minimum reset lengths | 020 |
| release 1.4 sign-off (`hag_eco1`) | SIGNOFF PASS | SIGNOFF PASS: setup +0.108 ns (slow), hold +0.109 ns (fast), equivalence with the resynthesised patched RTL, DRC, LVS, routing and antennas clean, 134.4 mW | 021 |
| release 1.4 frozen layout | ports, pins, pin order, outline and placement kept, TopMetal2 unchanged | 0 changes to each; cells added 142 (goal 101 to 160), moved, removed and resized 0, nets rerouted 629 (goal at most 1,000) | 021 |
| release 1.4 testbench | the patched bench passes, mutants 85% and 70% | 12 runs pass; mutants 28 of 30 and 19 of 20 on the patched RTL | 021 |
| release 1.4 hand-off read-back | within 2% of the period of sign-off, port budgets met | setup +0.108 ns (slow), hold +0.109 ns (fast), as sign-off; port paths +0.765 ns and more in setup, +0.159 ns and more in hold; hold between the clocks +0.212 and +0.228 ns; Liberty insertion at `clk_i` 1.829 to 3.459 ns (slow) | 022, `make handoff handoff-check` |
| release 1.4 own checks | as for release 1.3, on the ECO's layout | scan shift through every chain (10,329 flops), four-state reset on RTL and netlist, fetch latency 6, idle 13.6% (13.12 against 96.28 mW), EM 15.5%, TopMetal2 spacing clean, flat timing +0.045 / +0.094 ns over 169,415 cells, utilisation 60.9%, channels 9.6 um | 021, `make simchecks-eco1 layoutchecks-eco1 check-floorplan-eco1` |

| run | made from | what |
|---|---|---|
| 014 | e318473 | the top's first clean route and sign-off at 8.05 mm2 |
| 015 | 0e497b0 to fe2753f | the floorplan trials for 7 mm2 and the idle gating |
| 016 | 68ba821, fe2753f, 486a37c | release 1.0: `make signoff` from clean checkouts, the top's ECO with a shift round, whole sign-off runs with `--record` and `signoff run --release` |
| 017 | c5cb7c9 to 9c99ea0 | the area plan: storage audit, wider partitions, channels from routed wires, chains by clock gate, the top at 61%, and the sign-off fixes that followed |
| 018 | b5fa484 | release 1.1: whole sign-off runs with `--record`, `make signoff` from a clean checkout and `signoff run --release` on each level |
| 019 | 3d66ed0 to 016782a | the idle ratio timed with the func clocks, the idle gates, chains ending on reset flops, the outline by rows, and release 1.2 |
| 020 | 62ce1d0 to 4b59b92 | pin regions sized to their registers, placement density 0.65, the banks' side halo, clock pin buffers in the ECO, and release 1.3 |
| 021 | f9593de to b5ee6d5 | release 1.4: the coincidence count as an ECO on release 1.3's final top |
| 022 | c8f0c6e to 005653c | release 1.4's hand-off views from the ECO's database, read back, from a clean checkout too |

Release 1.2 (commit 016782a, the top at 59.7%), release 1.1 (commit
b5fa484) and release 1.0 (commit 486a37c, 7.15 mm2, the top not signed off)
rebuild with `git checkout` of their commit and `make signoff` in a clean
checkout; their records are `runs/019-idle.rst`, `runs/018-release.rst` and
`runs/016-release.rst`. The idle ratios of releases 1.0 and 1.1 were taken
with other constraints than now (`runs/019-idle.rst`).

Figures that rest on the SRAM macros' own timing and power views are
estimates, since the macros are the kit's black boxes: the fetch timing, the
store's read and write paths, the idle ratio's standard-cell scope and the
banks' supply drop (`doc/closure.rst`).

## Using it

`make ci` is the test command. It runs the script tests, the testbench,
coverage and mutants at both levels, the proofs of the surviving mutants
(`make formal`), the store and stage benches, the flow of both levels through
detailed routing, the early sign-off of each level's constraints, the
floorplan, slack and router checks, and equivalence of each placed netlist
with its RTL, and beside these release 1.4's testbench and mutants on the
patched copy of the RTL. The top's ECO, release 1.4's ECO, the GDS of both
levels and the whole sign-off runs are outside CI (`make signoff`, which
builds release 1.3's levels, then release 1.4's ECO, and runs the sign-off
command on `hag_part`, `hag` and `hag_eco1` and the own checks on each
layout).
`.ci/run` installs what it needs and calls it.

| target | what it builds |
|---|---|
| `make place` | synthesis, floorplan and placement of `hag_part`, its views, then `hag` |
| `make function` | lock, design, testbench, coverage and mutant checks of both levels |
| `make early` | the sign-off command's early run on each placed level |
| `make equiv` | equivalence of each placed netlist with the RTL |
| `make model` | the Murphi models of the merge and the store |
| `make formal` | the equivalence proofs of the mutants that no port can tell apart |
| `make store-bench`, `make stage-bench` | the hit store against a cycle model, and the top's unit reset and offset registers |
| `make hold-causes` | the routed top's hold buffers sorted by cause |
| `make eco-top` | the top's ECO on its routed database |
| `make eco-eco1`, `make final-eco1` | release 1.4: the patches applied to a copy, its synthesis, and the ECO on release 1.3's final top |
| `make signoff-eco1`, `make simchecks-eco1`, `make layoutchecks-eco1`, `make check-floorplan-eco1` | release 1.4's sign-off run and own checks |
| `make function-eco1` | lock, design, testbench and mutants of release 1.4 on the patched copy (in `make ci`) |
| `make signoff-part`, `make signoff-top` | each level to GDS and its whole sign-off run |
| `make simchecks` | scan shift, four-state reset, netlist latency and idle power |
| `make layoutchecks` | electromigration, TopMetal2 spacing and flat timing |
| `make handoff`, `make handoff-check` | release 1.4's hand-off views and their read-back (`HANDOFF_RELEASE=1.3` for release 1.3's) |
| `make image-region-eco1` | the picture of release 1.4's change (`doc/images/hag_eco1_region.png`) |
| `make check-simulator` | the simulator on `PATH` against the bench's checkpoint handshake, ahead of every testbench and sign-off target |
| `make signoff` | all of the above but the hand-off and pictures, outside CI |

The project needs the installed sign-off command (`signoff`), which is the
sign-off of this design, OpenROAD-flow-scripts with the IHP SG13G2 kit,
Verilator 5.046 (5.032 hangs the bench, see `tools/README.rst`), Rumur for
`make model`, and Python with pytest. The team's synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
in `tools/README.rst`. `build/` holds every result and is
never committed.

## Hand-off

`make handoff` writes the views for chip integration into `build/handoff`,
a folder for each level, from each level's final stage, which for release
1.4's top is the ECO's (`HANDOFF_RELEASE=1.3` makes release 1.3's views): the labelled GDS,
the LEF abstract, the netlist with and without physical cells, Liberty and
SPEF at the slow, typical and fast corners, the SDC of each mode, and the
partition's budgets. Its `README.rst` lists the files with their checksums.
`make handoff-check` then reads them back without building anything. The
top is timed in plain `sta` from its hand-off netlist, the partition's
Liberty, the SDC and the SPEF, and its worst setup and hold must lie within
2% of the period of the last sign-off run's figures. Every LEF and Liberty
view must also read in a fresh OpenROAD session. The integration notes
describe the views and what the chip must provide. The read-back also gives
the worst setup and hold of each port interface and between the clocks, the
Liberty view's clock insertion delay, and the outline, pins and supply
straps of the top's LEF. For release 1.4 it read back +0.108 ns of setup and
+0.109 ns of hold (run 022), and for release 1.3 +0.124 and +0.109 ns (run
020).

## Documents

- `doc/spec.rst`: the specification, with the unit notes in `doc/notes/`
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/physical.rst`: floorplans, budgets, power grid, clocks and scan
- `doc/design_review.rst`: the review cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/closure.rst`: the closure report, target by target
- `runs/`: the table of runs and a record of each run that decided something
