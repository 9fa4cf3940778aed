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

Both levels pass their whole sign-off runs: the partition `hag_part`
(SIGNOFF PASS, run 013) and the top `hag` (SIGNOFF PASS, run 014), on the
RTL frozen at commit b27d6fe. The design still misses two of its own
targets, which the sign-off command does not measure: the outline is
8.05 mm2 against 7 mm2, and the idle power is 27.7% of full load against
15%. Flat timing across both levels, with both levels' extracted
parasitics, closes in both modes. Every open item is listed in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
made from the commit that carries this README.

| target | required | measured | source |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.993 ns, hold +0.084 ns, DRC and LVS clean | run 013 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.132 ns (slow), hold +0.071 ns (fast), DRC, LVS, routing and antennas clean | run 014 |
| core clock, slow corner | 8.0 ns | met at sign-off in both modes at every corner, both levels | runs 013, 014 |
| setup and hold uncertainty | 250 ps, 50 ps | in the constraints of both levels and modes | `constraints/` |
| port budgets | ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns | met at both levels' sign-off | runs 013, 014 |
| utilisation | partitions 62%, top 60% | 56.6% (partition), 49.1% (top), placed | `make check-floorplan` |
| channels between partitions | at most 40 um | 39.68 um | `make check-floorplan` |
| outline | at most 7 mm2 | 8.05 mm2 (3408.96 x 2362.50 um), **open** after three attempts; narrower channels (7.92 mm2) do not route | runs 006, 011, 014 |
| size | about 130,000 cells, `TAPS` 2 to 8 | 125,504 synthesized at `TAPS` = 2: 17,675 a partition, 54,804 the top | runs 013, 014 |
| store rate | 100% | 100% (`store_rate_pct`, RTL and netlists) | run 014 |
| farthest-bank read | at most 7 cycles | 6 cycles, RTL and routed netlist | run 014, `make simchecks` |
| idle power | at most 15% of full load | 27.7% on the routed netlists with their clock trees and extracted parasitics, **open** | runs 007, 012, 014 |
| static IR drop | 1.5% per rail in a partition, 1.5% at the top | 0.07% in the partition, 0.09% at the top | runs 013, 014 |
| electromigration | within the LEF's DC limits | 11.5% of the limit in the partition, 13.7% at the top | run 014, `make layoutchecks` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide in the top's GDS | run 014, `make layoutchecks` |
| flat timing across both levels | closes in every mode | closes: func setup +0.132 ns (slow), hold +0.070 ns (shift, fast), extracted parasitics of both levels | run 014, `make layoutchecks` |
| coverage | 90% of lines and branches | 99.8% and 98.8% at the top, 99.1% and 98.3% in the partition | runs 013, 014 |
| mutants caught | 85% of 30, 70% of 20 | top 28 and 19, partition 30 and 20 | runs 013, 014 |

Targets not measured yet are open. A figure from the RTL is confirmed on the
routed netlist at sign-off. Figures that rest on the SRAM macros' own
timing and power views are estimates, since the macros are the kit's black
boxes.

## Using it

`make ci` is the test command. It runs the script tests, the testbench,
coverage and mutants at both levels, the flow of both levels through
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
describe the views and what the chip must provide.

## Documents

- `doc/spec.rst`: the specification, with the unit notes in `doc/notes/`
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/physical.rst`: floorplans, budgets, power grid, clocks and scan
- `doc/design_review.rst`: the review cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
