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

The design is **not signed off**. The partition `hag_part` passes its whole
sign-off run (SIGNOFF PASS, run 008). The top is taken to GDS, but its first
bank-port channel does not route, so its first sign-off run fails (run 011):
the store must select each bank's write data in the central column before
the top can close. Every open item is listed in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`) at
the commit that carries this README.

| target | required | measured | source |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.679 ns, hold +0.098 ns, DRC and LVS clean | run 008 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, DRC, LVS, antennas, slow-corner setup (-5.95 ns) and slew, all from the first bank-port channel | run 011 |
| core clock, slow corner | 8.0 ns | placed WNS +0.372 ns (partition), +0.008 ns (top), TNS 0, ideal clocks | runs 006, 010 |
| setup and hold uncertainty | 250 ps, 50 ps | in the constraints of both levels and modes | `constraints/` |
| port budgets | ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns | met at the partition's sign-off; early run passes at the top | runs 008, `make early` |
| utilisation | partitions 62%, top 60% | 59.3% (partition, routed), 55.3% (top, placed) | run 008, `make check-floorplan` |
| channels between partitions | at most 40 um | 39.68 um | `make check-floorplan` |
| outline | at most 7 mm2 | 7.83 mm2 (3408.96 x 2298.24 um), **open** | runs 006, 011 |
| size | about 130,000 cells, `TAPS` 2 to 8 | 133,000 synthesized at `TAPS` = 2: 18,084 a partition, 61,351 the top | runs 001, 003, 006 |
| store rate | 100% | 100% (`store_rate_pct`, RTL) | testbench `workload` |
| farthest-bank read | at most 7 cycles | 6 cycles, RTL and placed netlist | testbench `latency`, run 007 |
| idle power | at most 15% of full load | 27.4% placed, 36.7% with the clock trees, **open** | runs 007, 012 |
| static IR drop | 1.5% per rail in a partition, 1.5% at the top | 0.06% in the partition, 0.21% at the top | runs 008, 011 |
| electromigration | within the LEF's DC limits | 13.2% of the limit in the partition, 14.1% at the top | run 009 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide in the top's GDS | run 009 |
| flat timing across both levels | closes in every mode | stand-in on placed data only, **open**, the top does not route | run 009 |
| mutants caught | 85% of 30, 70% of 20 | top 28 and 19, partition 30 and 20 | testbench plan |

Targets not measured yet are open. A figure from the RTL is confirmed on the
routed netlist at sign-off. Figures that rest on the SRAM macros' own
timing and power views are estimates, since the macros are the kit's black
boxes.

## Using it

`make ci` is the test command. It runs the script tests, the testbench and
mutants at both levels, the flow of both levels through detailed routing,
the early sign-off of each level's constraints, the floorplan, slack and
router checks, and equivalence of each placed netlist with its RTL.
`.ci/run` installs what it needs and calls it.

| target | what it builds |
|---|---|
| `make place` | synthesis, floorplan and placement of `hag_part`, its views, then `hag` |
| `make function` | lock, design, testbench, coverage and mutant checks of both levels |
| `make early` | the sign-off command's early run on each placed level |
| `make equiv` | equivalence of each placed netlist with the RTL |
| `make model` | the Murphi models of the merge and the store |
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

## Documents

- `doc/spec.rst`: the specification, with the unit notes in `doc/notes/`
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/physical.rst`: floorplans, budgets, power grid, clocks and scan
- `doc/design_review.rst`: the review cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
