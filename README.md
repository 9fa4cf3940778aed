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

Release 1.5 is a layout of both levels from the RTL: the partition of run
023 and a top laid out anew in run 025, which mends two faults of the
store's rates. With the packed ring backlogged and the packer pausing during
bursts, the readout held a slot and the port went a cycle without a word;
the readout now passes the word on the packer's bank and reads it in the
next cycle, so that a burst keeps a word ahead however often the packer
restarts. Under the sustained workload a partition writer was refused,
because writers whose heads share a bank were granted in turn, no faster
than they are fed; the writer with the most words queued now goes first
(`runs/025-store-rates.rst`). Release 1.5 also mends four faults of release
1.4: HIT words of the packed ring whose time base never reached the ring
after reset or after an enable, data words in place of fillers after a loss
while the packed ring's own header waited, a cycle without a word at the
port at burst starts that met the packer's bank, and bit 31 of the write
data dropped at `TAPS` 4 to 8. The readout's port statistics count a
held-back cycle as offered, the idle run's pedestal carries one LSB of
noise, and CI judges the routed slack of both levels. The coincidence count
of release 1.4 is part of the RTL, and `ID` reads 0x4841_4703, as before the
mends. Both levels give SIGNOFF PASS, with `--record` and `signoff run
--release`: the partition in run 023 (again in run 025), the top in run 025.
The top's flow is run 024's: its global route repairs again after the
repaired nets' new routes, and its ECO is the router's own repair of routed
timing, which takes back what does not route, with a last step that gives
the port registers that the tree reaches far from their clock's mean an
earlier tree net.

One of the design's own targets is missed: idle power is 19.7% of full
load against at most 15%, with the noisy pedestal (run 025). The restorers of the
disabled channels must follow the input, and their arithmetic and
registers then switch on most clock edges. Three changes were tried, and
the best, low and high gates on each lane's sample and restorer registers,
is in the layout (run 023, `runs/023-release15.rst`). The miss stands in
`signoff/pending` as `idle_power_ratio`, so the design is not signed off
against every own target.

The placed slack of both levels and the top's route-stage setup and router
violations, which the tree, global routing and the top's ECO repair, stand
in `signoff/pending` with their figures.

## Targets and results

Each figure names the run that measured it, and the table below it the
commit that each run was made from. Run records are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` and `--release`: setup +0.538 ns (slow), hold +0.094 ns (fast), DRC, LVS, routing and antennas clean, 18.59 mW on the workload (023); the same layout again in run 025 (29 checks, 18.59 mW) | 023, 025 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` (30 checks) and `--release`: setup +0.215 ns (slow), hold +0.097 ns (fast), DRC, LVS, routing and antennas clean, 134.33 mW on the workload | 025 |
| core clock, slow corner | 8.0 ns | met at sign-off in both modes at every corner, both levels | 023, 025 |
| setup and hold uncertainty | 250 ps, 50 ps | in the constraints of both levels and modes | `constraints/` |
| port budgets | ADC 3.2, time 4.0, readout 3.6, AXI 7.2 ns | met at both levels' sign-off | 023, 025 |
| utilisation after placement | partitions 62%, top 60% | partition 79.4%, top 61.7% | 023, 025, `make check-floorplan` |
| channels between partitions | at most 40 um | 9.6 um | 023, `make check-floorplan` |
| outline | at most 7 mm2 | 6.91 mm2 (3408.00 x 2026.08 um) | 025 |
| size | about 130,000 cells, `TAPS` 2 to 8 | 132,637 synthesized at `TAPS` = 2: 18,886 a partition, 57,093 the top | 023, 025 |
| store rate | 100%, a held-back readout cycle counted as offered | 100% (`store_rate_pct`; the readout offered and took 10,012 words in 10,012 cycles); under the sustained workload every port takes every word it offers over 14,012 cycles (`writer_rate`) | 025 |
| readout rate at full load | a word every cycle | a word in each of 4,012 cycles with the packer writing in every cycle (`full_rate`), and in each of 8,012 cycles with the packer pausing during the bursts of a backlogged packed ring (`packer_pauses`) | 025 |
| farthest-bank read | at most 7 cycles | 6 cycles, RTL and routed netlist | 025, `make simchecks` |
| idle power | at most 15% of full load | **missed**: 19.7% (19.50 against 98.78 mW) | 025, `make simchecks` |
| static IR drop | 1.5% per rail in a partition, 1.5% at the top | 0.08% in the partition (023), 0.13% at the top (025) | 023, 025 |
| electromigration | within the LEF's DC limits | 10.1% of the limit in the partition (023), 16.4% at the top (025) | 023, 025, `make layoutchecks` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no place closer than 5 um to a line over 5 um wide among the top's 113 TopMetal2 shapes | 025, `make layoutchecks` |
| four-state reset | no control output unknown after reset | none, on the RTL and on the top's routed netlist | 025, `make simchecks` |
| scan | every chain shifts | every chain shifts on the routed netlists, 10,484 scan flops in 8 chains of 81 to 1,487 at the top and 4 chains of 655 in each partition, no mismatch | 025, `make simchecks` |
| flat timing across both levels | closes in every mode | closes: func setup +0.215 ns (slow), hold +0.094 ns (func) and +0.094 ns (shift) at the fast corner, extracted parasitics of both levels, 170,945 cells | 025, `make layoutchecks` |
| coverage | 90% of lines and branches | 99.4% and 97.6% at the top (025), 99.7% and 97.9% in the partition (023) | 023, 025 |
| mutants caught | 85% of 30, 70% of 20 | top 29 and 19 (025), partition 28 and 20 (023); the survivors are caught by the stage bench or proved equal to the RTL (`make formal`), one of them under the specification's minimum reset lengths | 023, 025 |
| faults of release 1.4 | a bench run each that fails on release 1.4's RTL and passes | `packed_base`, `header_loss`, `full_rate`, `weights` (also at `TAPS` = 8) | 023 |
| faults of release 1.5 | a bench run each that fails on release 1.5's RTL and passes | `packer_pauses`, `writer_rate` (also at `TAPS` = 8) | 025 |
| routed slack in CI | judged at both levels | partition +0.603 / +0.097 ns (023); top's route stage -2.535 ns setup and 123 router violations (listed, before its ECO) / +0.073 ns hold (025) | 023, 025, `make check-slack` |
| hand-off read-back | within 2% of the period of sign-off | setup +0.215 ns (slow), hold +0.097 ns (fast), against sign-off's +0.215 and +0.097 ns; port paths +0.656 ns and more in setup, +0.100 ns and more in hold; hold between the clocks +0.187 and +0.174 ns; Liberty insertion at `clk_i` 2.089 to 3.946 ns (slow); 37 drivers without parasitics in the top's SPEF | 025, `make handoff handoff-check` |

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
| 023 | 384cfdb to b3c4b5a | release 1.5: the faults of release 1.4 mended, the eased checks restored, both levels laid out anew |
| 024 | 5a86456 to c8dff42 | release 1.5's top routed and signed off: repair after the last global routes, the router's own repair of routed timing as the ECO |
| 025 | 071646a to 37c812f | the store's rates mended: the readout passes the packer's bank, writers on one bank go fullest first; the top laid out anew, with a last ECO step for the port registers' clocks |

Release 1.5's top before the store's mends (run 024) rebuilds with `make
signoff` at commit c8dff42 (`runs/024-top-closure.rst`). Release 1.4 (commit b5ee6d5, an ECO on release 1.3's top, with its hand-off
views at 2533750) and release 1.3 (commit 4b59b92) rebuild the same way at
their commits, with the records `runs/021-eco1.rst`, `runs/022-handoff.rst`
and `runs/020-utilisation.rst`. Release 1.2 (commit 016782a, the top at 59.7%), release 1.1 (commit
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
coverage and mutants at both levels and the testbench at `TAPS` = 8, the
proofs of the surviving mutants (`make formal`), the store and stage
benches, the flow of both levels through detailed routing, the early
sign-off of each level's constraints, the floorplan and router checks, the
placed and routed slack of both levels against `signoff/pending`, and
equivalence of each placed netlist with its RTL. The top's ECO, the GDS of
both levels and the whole sign-off runs are outside CI (`make signoff`).
`.ci/run` installs what it needs and calls it.

The testbench in `tb/` is the specification's and stays as it is. The
patches in `patches/` add the later releases' tests to a copy in
`build/src/tb`, which every bench run reads.

| target | what it builds |
|---|---|
| `make place` | synthesis, floorplan and placement of `hag_part`, its views, then `hag` |
| `make function` | lock, design, testbench, coverage and mutant checks of both levels, and the testbench at `TAPS` = 8 (`function-taps8`) |
| `make early` | the sign-off command's early run on each placed level |
| `make equiv` | equivalence of each placed netlist with the RTL |
| `make model` | the Murphi models of the merge and the store |
| `make formal` | the equivalence proofs of the mutants that no port can tell apart |
| `make store-bench`, `make stage-bench` | the hit store against a cycle model, and the top's unit reset and offset registers |
| `make check-slack` | placed and routed setup and hold of both levels, against `signoff/pending` |
| `make hold-causes` | the routed top's hold buffers sorted by cause |
| `make eco-top` | the top's ECO on its routed database |
| `make signoff-part`, `make signoff-top` | each level to GDS and its whole sign-off run |
| `make simchecks` | scan shift, four-state reset, netlist latency and idle power |
| `make layoutchecks` | electromigration, TopMetal2 spacing and flat timing |
| `make handoff`, `make handoff-check` | the hand-off views and their read-back |
| `make check-simulator` | the simulator on `PATH` against the bench's checkpoint handshake, ahead of every testbench and sign-off target |
| `make signoff` | all of the above but the hand-off and pictures, outside CI |

Release 1.4's ECO on release 1.3's top (`flow/hag_eco1/eco1.mk`,
`flow/scripts/hag_eco1*.tcl`, `flow/scripts/eco_cells.py`,
`flow/scripts/eco_new_cells.py`, `eco/`, `signoff/hag_eco1.toml`) is
outside the build and CI, and runs at commit 2533750.

The project needs the installed sign-off command (`signoff`), which is the
sign-off of this design, OpenROAD-flow-scripts with the IHP SG13G2 kit,
Verilator 5.046 (5.032 hangs the bench, see `tools/README.rst`), Rumur for
`make model`, and Python with pytest. The team's synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
in `tools/README.rst`. `build/` holds every result and is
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
describe the views and what the chip must provide. The read-back also gives
the worst setup and hold of each port interface and between the clocks, the
Liberty view's clock insertion delay, and the outline, pins and supply
straps of the top's LEF. For release 1.5 it read back +0.215 ns of setup and +0.097 ns of hold (run
025).

## Documents

- `doc/spec.rst`: the specification, with the unit notes in `doc/notes/`
- `doc/interface.rst`: ports, registers and what is seen at them
- `doc/physical.rst`: floorplans, budgets, power grid, clocks and scan
- `doc/design_review.rst`: the review cases and what covers each
- `doc/integration.rst`: notes for chip integration
- `doc/closure.rst`: the closure report, target by target
- `runs/`: the table of runs and a record of each run that decided something
