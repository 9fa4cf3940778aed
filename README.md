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

Release 1.0 is commit 486a37c, with the sign-off record and documents after it. The partition
`hag_part` is signed off (SIGNOFF PASS, run 016). The top `hag` is **not
signed off**: every check of the sign-off command passes but its outline
goal, so it reads SIGNOFF OPEN (run 016). Its outline is 7.15 mm2 against
the 7 mm2 that its limits hold. Two more of the design's own targets are
open: the top's utilisation after placement (57.1% against 60%) and the
hold slack of both levels at placement, which the tree and the ECO repair.
Each stands in `signoff/pending` with its best figure and cause. The idle
power is 13.5% of full load against at most 15%, and flat timing across
both levels closes in both modes.

## Targets and results

Each figure names the run that measured it, and the table below it the
commit that each run was made from. Run records are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.521 ns (slow), hold +0.092 ns (fast), DRC, LVS, routing and antennas clean | 016 |
| top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, the outline goal only: setup +0.061 ns (slow), hold +0.098 ns (fast), DRC, LVS, routing and antennas clean, 140.5 mW on the workload | 016 |
| core clock, slow corner | 8.0 ns | met at sign-off in both modes at every corner, both levels | 016 |
| setup and hold uncertainty | 250 ps, 50 ps | in the constraints of both levels and modes | `constraints/` |
| port budgets | ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns | met at both levels' sign-off | 016 |
| utilisation after placement | partitions 62%, top 60% | partition 79.3%, top 57.1%, **open** at the top | 015, `make check-floorplan` |
| channels between partitions | at most 40 um | 39.68 um | 015, `make check-floorplan` |
| outline | at most 7 mm2 | 7.15 mm2 (3408.96 x 2097.90 um), **open** after six attempts | 006, 014, 015, 016 |
| size | about 130,000 cells, `TAPS` 2 to 8 | 130,118 synthesized at `TAPS` = 2: 18,736 a partition, 55,174 the top | 015 |
| store rate | 100% | 100% (`store_rate_pct`, RTL and netlists) | 016 |
| farthest-bank read | at most 7 cycles | 6 cycles, RTL and routed netlist | 016, `make simchecks` |
| idle power | at most 15% of full load | 13.5% on the routed netlists with their clock trees and extracted parasitics (12.70 mW against 94.41 mW) | 016, `make simchecks` |
| static IR drop | 1.5% per rail in a partition, 1.5% at the top | 0.07% in the partition, 0.10% at the top | 016 |
| electromigration | within the LEF's DC limits | 10.3% of the limit in the partition, 15.2% at the top | 016, `make layoutchecks` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide in the top's GDS, the widest 4.80 um | 016, `make layoutchecks` |
| flat timing across both levels | closes in every mode | closes: func setup +0.061 ns (slow), hold +0.092 ns (func, fast) and +0.063 ns (shift, fast), extracted parasitics of both levels | 016, `make layoutchecks` |
| coverage | 90% of lines and branches | 99.9% and 99.0% at the top, 99.7% and 98.9% in the partition | 016 |
| mutants caught | 85% of 30, 70% of 20 | top 28 and 19, partition 29 and 20; the four survivors are proved equal to the RTL (`make formal`), one of them under the specification's minimum reset lengths | 016 |

| run | made from | what |
|---|---|---|
| 014 | e318473 | the top's first clean route and sign-off at 8.05 mm2 |
| 015 | 0e497b0 to fe2753f | the floorplan trials for 7 mm2 and the idle gating |
| 016 | 68ba821, fe2753f, 486a37c | the release: `make signoff` from a clean checkout at 68ba821, then the top's ECO with a shift round (fe2753f), whole sign-off runs of both levels with `--record`, `make simchecks layoutchecks` and `signoff run --release`, and `make signoff` again from a clean checkout at 486a37c |

Figures that rest on the SRAM macros' own timing and power views are
estimates, since the macros are the kit's black boxes: the fetch timing, the
store's read and write paths, the idle ratio's standard-cell scope and the
banks' supply drop (`doc/closure.rst`).

## Using it

`make ci` is the test command. It runs the script tests, the testbench,
coverage and mutants at both levels, the proofs of the surviving mutants
(`make formal`), the flow of both levels through
detailed routing, the early sign-off of each level's constraints, the
floorplan, slack and router checks, and equivalence of each placed netlist
with its RTL. The top's ECO, the GDS of both levels and the whole sign-off
runs are outside CI (`make signoff`).
`.ci/run` installs what it needs and calls it.

| target | what it builds |
|---|---|
| `make place` | synthesis, floorplan and placement of `hag_part`, its views, then `hag` |
| `make function` | lock, design, testbench, coverage and mutant checks of both levels |
| `make early` | the sign-off command's early run on each placed level |
| `make equiv` | equivalence of each placed netlist with the RTL |
| `make model` | the Murphi models of the merge and the store |
| `make formal` | the equivalence proofs of the mutants that no port can tell apart |
| `make eco-top` | the top's ECO on its routed database |
| `make signoff-part`, `make signoff-top` | each level to GDS and its whole sign-off run |
| `make simchecks` | scan shift, four-state reset, netlist latency and idle power |
| `make layoutchecks` | electromigration, TopMetal2 spacing and flat timing |
| `make signoff` | all of the above, outside CI |

The project needs the installed sign-off command (`signoff`), which is the
sign-off of this design, OpenROAD-flow-scripts with the IHP SG13G2 kit,
Verilator, Rumur for `make model`, and Python with pytest. The team's
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are in `tools/README.rst`. `build/` holds every result and is
never committed.

## Hand-off

`make handoff` writes the views for chip integration into `build/handoff`,
a folder for each level, from each level's final stage: the labelled GDS,
the LEF abstract, the netlist with and without physical cells, Liberty and
SPEF at the slow, typical and fast corners, the SDC of each mode, and the
partition's budgets. Its `README.rst` lists the files with their checksums.
`make handoff-check` then reads them back without building anything. The
top is timed in plain `sta` from its hand-off netlist, the partition's
Liberty, the SDC and the SPEF, and its worst setup and hold must lie within
2% of the period of the last sign-off run's figures. Every LEF and Liberty
view must also read in a fresh OpenROAD session. The integration notes
describe the views and what the chip must provide. In a clean checkout of
the release the hand-off read back +0.061 ns of setup and +0.098 ns of hold,
equal to sign-off's (run 016).

## Documents

- `doc/spec.rst`: the specification, with the unit notes in `doc/notes/`
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/physical.rst`: floorplans, budgets, power grid, clocks and scan
- `doc/design_review.rst`: the review cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/closure.rst`: the closure report, target by target
- `runs/`: the table of runs and a record of each run that decided something
