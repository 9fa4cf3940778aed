# Rangitoto-HAG

Rangitoto-HAG is the hit aggregator of the readout ASIC of a 31-PMT optical
module. It takes one 10-bit ADC sample per channel every cycle, finds and
measures pulses, and writes 64-bit hit records into a 4096-word hit store of
sixteen SRAM banks. A time-ordered merge of all hits runs through a
coincidence unit, direction-weighted charge sums and a packer that writes
delta-time-compressed words into the same store, and a valid/ready port
drains it. It is built in IHP SG13G2 at 125 MHz as four channel partitions
(`hag_part`, eight channels and a 512-record FIFO each) and a top (`hag`).

<img src="doc/images/hag_placed.png" width="420" alt="placed top level">

The design is **not signed off**. Both levels are placed at full size from
this repository. The clock tree, routing, GDS and the sign-off runs come next.
Every open item is listed in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`) at
the commit that carries this README.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner | 8.0 ns | placed WNS +0.372 ns (`hag_part`), +0.051 ns (`hag`), ideal clocks | run 006 |
| setup and hold uncertainty | 250 ps, 50 ps | in the constraints of both levels and modes | `constraints/` |
| port budgets | ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns | in the constraints; early sign-off passes | `make early` |
| utilisation | partitions 62%, top 60% | 57.2%, 55.3% after placement | `make check-floorplan` |
| channels between partitions | at most 40 um | 39.68 um | `make check-floorplan` |
| outline | at most 7 mm2 | 7.87 mm2, **open** | run 006 |
| size | about 130,000 cells, `TAPS` 2 to 8 | 133,000 synthesized at `TAPS` = 2 | runs 001, 003, 006 |
| store rate | 100% | 100% (`store_rate_pct`, RTL) | testbench `workload` |
| farthest-bank read | at most 7 cycles | 6 cycles (`ro_latency_cycles`, RTL) | testbench `latency` |
| idle power | at most 15% of full load | not measured yet | |
| static IR drop, electromigration | 3% per rail, LEF limits | not measured yet | |

Targets not measured yet are open. A figure from the RTL is confirmed on the
routed netlist at sign-off.

## Using it

`make ci` is the test command. It runs the script tests, the testbench and
mutants at both levels, synthesis and placement of both levels, the early
sign-off of each level's constraints, the floorplan and slack checks, and
equivalence of each placed netlist with its RTL. `.ci/run` installs what it
needs and calls it.

| target | what it builds |
|---|---|
| `make place` | synthesis, floorplan and placement of `hag_part`, its views, then `hag` |
| `make function` | lock, design and testbench checks of both levels |
| `make early` | the sign-off command's early run on each placed level |
| `make equiv` | equivalence of each placed netlist with the RTL |
| `make model` | the Murphi models of the merge and the store |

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
