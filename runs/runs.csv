run,date,level,stage,TAPS,cells,area_um2,outline_mm2,util_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
001,2026-12-25,hag_part,synth,6,32721,467960,1.3235,,,,,,,first synthesis; standard cells without the FIFO macros; outline at 62% with scan and 15% growth
001,2026-12-25,hag_part,synth,2,18084,274153,0.9237,,,,,,,throwaway package copy with TAPS = 2
001,2026-12-25,hag_part,synth,3,21773,323013,1.0260,,,,,,,throwaway package copy with TAPS = 3
001,2026-12-25,hag_part,synth,4,25388,370171,1.1221,,,,,,,throwaway package copy with TAPS = 4
002,2026-12-25,hag_part,place,6,36385,550208,1.3235,56.4,0.089,0.000,-0.240,,,read registers placed by the placer; ideal clocks; hold before repair
002,2026-12-25,hag_part,place,3,,,1.0260,,-0.234,-0.234,-0.235,,,TAPS = 3 netlist with read registers placed by the placer; cell count not kept
002,2026-12-25,hag_part,place,6,36326,549725,1.3235,56.4,0.515,0.000,-0.338,,,read registers fixed at the FIFO pins; ideal clocks; hold before repair
002,2026-12-25,hag_part,place,3,24678,386767,1.0260,56.8,0.515,0.000,-0.368,,,as above with the TAPS = 3 netlist
003,2026-12-25,hag,synth,6,60931,991207,9.5227,,,,,,,top synthesis with the partitions as black boxes; 10555 flops; outline at 60% with scan and 15% growth
004,2026-12-25,hag,place,6,,,9.4996,,-3.195,-40.247,,,,views of an early partition placement; logic spilled into the ADC rows; cell count not kept
004,2026-12-25,hag,place,6,76967,1256749,9.4996,57.4,0.245,0.000,-0.021,,,soft blockage over the ADC rows; views of an early partition placement; ideal clocks
004,2026-12-25,hag,place,6,,,9.4996,,0.089,0.000,0.199,,,partition flow's views; ideal clocks; cell count not kept
004,2026-12-25,hag,place,6,76757,1255587,9.5227,57.3,0.103,0.000,-0.042,,,partition flow's views; 10 um south halo on the partitions; ideal clocks; hold before repair
005,2026-12-25,hag,place,6,76727,1256104,9.5227,57.4,-0.163,-0.163,0.008,,,registers facing the partition pins in regions over each partition's pin stretch
006,2026-12-25,hag_part,place,2,20706,,0.9237,,0.372,0.000,-0.315,,,TAPS = 2; ideal clocks; hold before repair
006,2026-12-25,hag,place,2,76768,,7.8733,,-0.439,-0.843,0.015,,,TAPS = 2; readout header count behind the ring search
006,2026-12-25,hag,place,2,76768,,7.8733,,0.051,0.000,0.015,,,TAPS = 2; header count formed beside the ring search
008,2026-12-25,hag_part,cts,2,21598,342410,0.9237,59.1,0.724,0.000,0.095,,,channel gates at the channels' branch point; FIFO clock 1.0 ns ahead; placement estimates; hold at fast
008,2026-12-25,hag_part,grt,2,21825,343872,0.9237,59.3,0.717,0.000,0.103,0,,port buffers and diodes; no edge over full capacity; 115 edges over the adjusted capacity by 177 tracks
008,2026-12-25,hag_part,route,2,21841,343981,0.9237,59.3,0.765,0.000,0.085,0,0,FIFO clock 0.5 ns ahead for comparison; 121 hold buffers; extracted at nominal capacitance
008,2026-12-25,hag_part,route,2,21825,343872,0.9237,59.3,0.777,0.000,0.074,0,0,FIFO clock 1.0 ns ahead; 98 hold buffers; extracted at nominal capacitance; no antenna violation
008,2026-12-25,hag_part,signoff,2,21825,343872,0.9237,59.3,0.679,0.000,0.098,,0,SIGNOFF OPEN: 28 checks pass; structure open on 18 unread inputs; RC at 1.12 and 0.88 of nominal
008,2026-12-25,hag_part,signoff,2,21825,343872,0.9237,71.2,0.679,0.000,0.098,0,0,SIGNOFF PASS; register-bus bits listed under allow
010,2026-12-25,hag,place,2,,,7.8733,,-0.744,-1.114,0.089,,,routed partition views; 32-bit subtract in the coincidence compare
010,2026-12-25,hag,place,2,,,7.8733,,0.008,0.000,0.056,,,coincidence compare on the lower half with equal upper halves
012,2026-12-25,hag,place,2,,,,,,,,,,idle_power_ratio 27.4% on the placed netlists; idle 21.00 mW; workload 76.58 mW
012,2026-12-25,hag,cts,2,,,,,,,,,,idle_power_ratio 36.7% with clock trees; routed partition with extracted RC; top after its tree with placement RC; idle 40.79 mW; workload 111.28 mW
012,2026-12-25,hag,synth,2,59747,982930,,,,,,,,128 bits behind synthesis clock gates; func constraints as committed
012,2026-12-25,hag,synth,2,51681,923604,,,,,,,,4135 bits behind 526 synthesis gates; reset ports timed and reset exceptions cut back; unplaced idle 5.53 mW and workload 11.45 mW below the committed build
012,2026-12-25,hag,synth,2,54841,945600,,,,,,,,2356 bits behind 302 synthesis gates; none behind a planned gate; unplaced idle 5.53 mW and workload 6.90 mW below the committed build
012,2026-12-25,hag_part,synth,2,18086,274153,,,,,,,,240 bits behind synthesis clock gates; u_regs only as committed
012,2026-12-25,hag_part,synth,2,17677,271189,,,,,,,,560 bits behind 77 synthesis gates; FIFO read side and merge added; unplaced idle 3.15 mW and workload 2.53 mW below the committed build
011,2026-12-25,hag,cts,2,79328,1300711,7.8346,,0.230,0.000,0.089,,,planned gates fixed at their registers; banks scheduled by read and write slack; axi_clk 24 buffers later; placement estimates; hold at fast
011,2026-12-25,hag,grt,2,82664,1326885,7.8346,,-4.912,-177.768,0.097,29014,,TopMetal1 in full; 1276 partition diodes; overflow in the first bank-port channel at up to 233%; ended with overflow
011,2026-12-25,hag,route,2,82664,1326885,7.8346,,-5.664,-269.800,0.065,,8883,detailed route stopped at 10 minutes; antenna repair declined; extracted with shorts kept
011,2026-12-25,hag,signoff,2,82664,1326885,7.8346,83.6,-5.949,-373,0.064,,10035,SIGNOFF FAIL: structure crossings routing antenna drc lvs slack electrical levels; 5207 DRC markers; 150 LVS shorts; 449 antenna nets
013,2026-12-25,hag_part,synth,2,17675,271189,0.9206,,,,,,,77 gates for 560 bits; u_fifo and u_merge gated; no gate behind a planned gate
013,2026-12-25,hag_part,signoff,2,17675,339229,0.9206,,0.993,0.000,0.084,,0,SIGNOFF PASS; output port buffer keeps the port's net
014,2026-12-25,hag,synth,2,54804,946549,8.0537,,,,,,,302 gates for 2356 bits; bank drive in hag_store; channels of 128.52 um from their wires
014,2026-12-25,hag,grt,2,,,7.7702,,-0.548,-1.712,0.031,60498,,trial: drive in regions over the column at the pairs' height; 86.94 um channels; peak 633%
014,2026-12-25,hag,grt,2,,,8.0537,,-0.578,-1.176,0.099,45246,,trial: as above with 128.52 um channels and wire bands
014,2026-12-25,hag,grt,2,,,8.0537,,-0.153,-0.216,,37925,,trial: as above with AXI and scan ports over the bank blocks
014,2026-12-25,hag,grt,2,,,8.0537,,-1.534,,0.099,36227,,trial: compact drive regions in the column; detailed route 113691 violations after 8 minutes
014,2026-12-25,hag,grt,2,,,8.0537,,-1.561,-1020.8,,159935,,trial: drive at the channels' mouths and the readout in the column
014,2026-12-25,hag,grt,2,,,8.0537,,-1.641,,0.102,19192,,trial: repair with 30% slew and capacitance margins; detailed route 2588 violations after 10 minutes
014,2026-12-25,hag,place,2,,,8.0537,,0.303,0.000,0.002,,,no drive regions; ideal clocks
014,2026-12-25,hag,cts,2,,,8.0537,,0.523,0.000,0.007,,,
014,2026-12-25,hag,grt,2,,,8.0537,,-2.169,-4.578,-0.008,8708,,
014,2026-12-25,hag,route,2,,,8.0537,,-4.076,-31.123,-0.003,,0,detailed route closed in 16 minutes; no antenna violation
014,2026-12-25,hag,signoff,2,54784,1291250,8.0537,,-1.228,-12.57,0.058,,0,SIGNOFF FAIL: slack and electrical (bank inputs' slew); routing DRC LVS antenna clean; ECO at nominal capacitance
014,2026-12-25,hag,eco,2,,,8.0537,,0.257,0.000,0.067,,0,three rounds from a 1.12/0.88 scaled extraction; 5 bank inputs buffered; 198 buffers and 763 hold buffers
014,2026-12-25,hag,signoff,2,54784,1313123,8.0537,,0.132,0.000,0.071,,0,SIGNOFF PASS (second whole run; the first failed only on stale pending rows)
014,2026-12-25,hag,signoff,2,,,,,,,,,,idle_power_ratio 27.7% on the routed netlists with trees and extracted parasitics; idle 27.85 mW; workload 100.68 mW
014,2026-12-25,hag,route,2,,,7.9248,,-1.072,,,12152,667,trial: channels of 109.62 um for 70% of their tracks; the router stopped itself after 10 minutes
015,2026-12-25,hag_part,synth,2,18736,277761,0.7532,,,,,,,planned gates at the hit path and register bus roots; 15 planned gates and no synthesis gate
015,2026-12-25,hag_part,route,2,,,0.7532,79.3,0.670,0.000,0.094,,0,partition planned at 79% with 0.4 ns of repair margin; 82% stopped at global route with congestion
015,2026-12-25,hag,synth,2,55174,949449,,,,,,,,gates at the fork store and readout roots; 51 planned gates and 268 of synthesis
015,2026-12-25,hag,grt,2,,,7.2419,,-2.145,,,6954,,trial: partition 75% top 62% halos by edge soft bands
015,2026-12-25,hag,grt,2,,,6.9315,,-2.808,,,60300,,trial: no wire band; 18% of the die over
015,2026-12-25,hag,grt,2,,,7.1126,,-2.827,,,18738,,trial: top 68% four ADC rows soft bands
015,2026-12-25,hag,route,2,,,6.9584,,-2.976,,-0.015,11456,0,trial b1: hard bands along the inner columns; ECO did not converge and was stopped
015,2026-12-25,hag,grt,2,,,6.9584,,-3.792,,,37895,,trial: b1 with six ADC rows
015,2026-12-25,hag,grt,2,,,6.9713,,-15.336,,,42829,,trial: channels for 545 and 346 wires and Metal5 straps 40 um apart
015,2026-12-25,hag,grt,2,,,7.0099,,-0.660,,,110586,,trial: coincidence configuration in a region over the western strip
015,2026-12-25,hag,grt,2,,,7.0099,,-0.636,,,17482,,trial e1: gating RTL as b1
015,2026-12-25,hag,eco,2,,,6.9970,,-1.611,,-0.017,7362,0,trial e2: partition 76% channels 400 and 334; route -2.658 ns; ECO moving every cell
015,2026-12-25,hag,grt,2,,,6.9459,,-5.109,,-2.106,62339,,trial: partition 79% channels 420 and 364 at 68%
015,2026-12-25,hag,eco,2,,,6.9970,,-0.510,,0.033,7182,0,trial g1: partition 79% top 64% bands released at global route; locked ECO; -1.42 ns with the ECO's critical-net buffers at sign-off's scaling
015,2026-12-25,hag,eco,2,,,6.9841,,,,,6997,778,trial: channels 364 each at 64%; route stopped with 778 violations
015,2026-12-25,hag,eco,2,,,7.0488,,-1.664,,,6165,0,trial: channels for 400 wires each at 64%; ECO round starts -2.48 -1.69 -1.66 ns scaled
015,2026-12-25,hag,route,2,,,7.3707,,-0.651,,0.062,8759,979,trial: top 55% hard bands along both columns; route stopped with 979 violations
015,2026-12-25,hag,place,2,,,7.1517,57.1,0.216,0.000,-0.033,,,final floorplan: top 58% hard bands along the inner columns four ADC rows
015,2026-12-25,hag,grt,2,,,7.1517,,-1.734,,,12262,,
015,2026-12-25,hag,route,2,,,7.1517,,-2.220,,0.072,,0,detailed route closed in 9 minutes
015,2026-12-25,hag,eco,2,,,7.1517,,0.267,0.000,0.105,,0,three rounds; scaled slow +0.115 ns and fast hold +0.079 ns; the same at six and eight threads
016,2026-12-25,hag_part,signoff,2,18736,350404,0.7532,79.3,0.521,0.000,0.092,,0,SIGNOFF PASS; clean checkouts at 68ba821 and 486a37c gave the same layout and figures
016,2026-12-25,hag,signoff,2,,,7.1517,,,,-0.063,,0,clean checkout at 68ba821: shift hold miss from rst_axi_ni into its synchroniser; ECO shift round added in fe2753f
016,2026-12-25,hag,eco,2,,,7.1517,,0.267,0.000,0.105,,0,three func rounds and a shift round with 68 hold buffers
016,2026-12-25,hag,signoff,2,55174,1311490,7.1517,57.1,0.061,0.000,0.098,,0,every check passes but the outline goal; first run failed lvs and levels for want of the partition's own run on its GDS
016,2026-12-25,hag,signoff,2,,,,,,,,,,idle_power_ratio 13.5% on the routed netlists with trees and extracted parasitics; idle 12.70 mW; workload 94.41 mW
017,2026-12-26,hag_part,route,2,18736,,0.7547,79.1,0.262,0.000,0.096,,0,partitions 842.4 um wide for 9.6 um channels between them
017,2026-12-26,hag_part,signoff,2,18736,347110,0.7547,79.1,0.024,0.000,0.098,,0,28 checks pass; record stale; worst the rst_ni recovery
017,2026-12-26,hag,grt,2,55174,,6.8276,,-2.704,,,16208,,trial: run 016 RTL; top 64%; channels for 510 and 304 wires at 83%; 9.6 um partition channels
017,2026-12-26,hag,grt,2,,,6.8662,,-7.257,,,47459,,trial: far banks' drive registered beside the bank from the queue heads; centre column over its tracks
017,2026-12-26,hag,grt,2,,,6.9306,,-6.226,,,34190,,trial: as above with channels for 364 wires at 60%
017,2026-12-26,hag,grt,2,,,6.8405,,-4.694,,,27347,,trial: head words and decoded banks registered at the grant stage (407 flops)
017,2026-12-26,hag,route,2,,,6.8276,,-2.090,,0.052,21611,35761,trial: run 016 RTL with chains by clock gate at 64%; detailed route stopped in iteration 5
017,2026-12-26,hag,grt,2,,,6.8920,,-2.110,,,23305,,trial: as above at 61%
017,2026-12-26,hag,route,2,54833,,6.8534,,-1.313,,,15342,124411,trial: storage audit RTL at 64% and channels at 75%; detailed route stopped in iteration 2
017,2026-12-26,hag,grt,2,,,6.8920,,-1.261,,,27301,,trial: as above at 62%
017,2026-12-26,hag,grt,2,,,6.8405,,-1.952,,,30321,,trial: grant-stage registers on the storage audit RTL at 64%
017,2026-12-26,hag,route,2,,,6.9435,,-1.477,,,23160,61520,trial: as above without them at 60%; detailed route stopped in iteration 3
017,2026-12-26,hag,eco,2,,,6.9178,,0.169,0.000,0.101,11235,0,trial at seven threads: 61%; route -0.842 ns; three ECO rounds
017,2026-12-26,hag,place,2,54893,,6.9178,59.8,0.271,,,,,final floorplan: top planned at 61%; partitions 842.4 um; channels for 510 and 304 wires at 75%; chains by clock gate
017,2026-12-26,hag,grt,2,,,6.9178,,0.271,,,11235,,
017,2026-12-26,hag,route,2,,,6.9178,,-0.842,,0.108,,0,detailed route closed in about 6 minutes; the same as the trial at seven threads
017,2026-12-26,hag,eco,2,,,6.9178,,0.169,0.000,0.101,,0,three func rounds and a shift round; hold buffers 12501 um2 against 41348 in run 016
017,2026-12-26,hag,grt,2,,,6.9049,,-1.737,,,19645,,trial: planned at 61.5%; 59.9% after placement
017,2026-12-26,hag,eco,2,,,6.8920,60.5,-0.030,-0.030,0.100,12478,0,trial: planned at 62%; route -2.582 ns; the ECO left the coincidence compare 0.030 ns short
017,2026-12-26,hag,eco,2,,,6.8920,60.5,-0.148,-0.250,0.100,12478,0,trial: as above with four ECO rounds
017,2026-12-26,hag,signoff,2,54893,,6.9178,59.8,-0.225,,-0.024,,0,first whole run of the 61% layout: grid in three pieces; region check; unread axi_wdata_i[31]; bank input setup and shift hold
017,2026-12-26,hag,eco,2,,,6.9178,,0.337,0.000,0.087,,0,shift round first; func rounds until a round starts clean; two bank clocks delayed
018,2026-12-26,hag_part,signoff,2,18736,347110,0.7547,79.1,0.024,0.000,0.098,,0,SIGNOFF PASS with --record; --release PASS; clean checkout PASS
018,2026-12-26,hag,signoff,2,54893,1292000,6.9178,59.8,0.208,0.000,0.053,,0,SIGNOFF PASS with --record; --release PASS (31 checks); clean checkout of b5fa484 PASS
018,2026-12-26,hag,signoff,2,,,,,,,,,,idle_power_ratio 18.0% on the routed netlists with extracted parasitics; idle 17.89 mW; workload 99.18 mW; missed
019,2026-12-26,hag,route,2,59450,,6.9435,,,,,,,release 1.1 RTL with a gate at the register file's root; idle 18.0% (17.70 mW against 98.28 mW) at route with placement parasitics; tree 1.8 ns later; left out
019,2026-12-26,hag,eco,2,,,6.9435,60.1,0.064,,0.061,,0,one gate for the coincidence's tables; idle 17.6% at route; tree 1.3 ns later; ECO took seven rounds; left out
019,2026-12-26,hag_part,cts,2,18736,,0.7547,,,,,,,tree without the insertion delay behind gates: 722 buffers against 723 and 2.08 ns of skew against 0.56; left out
019,2026-12-26,hag,final,2,54793,,6.9049,59.7,0.361,0.000,0.111,,0,gates per table word and on the lanes' restorers and sample registers; idle 13.4% (12.75 mW against 94.78 mW) with placement parasitics
019,2026-12-26,hag,eco,2,,,6.8920,60.1,-1.420,,0.110,,,at 62% the next row down: ECO did not converge; left out
019,2026-12-26,hag,eco,2,,,6.8920,59.9,-0.521,,0.115,,,at 61.7% with the final partition the row down: ECO ended -0.521 ns on a bank's write data; left out
019,2026-12-26,hag_part,signoff,2,18783,356270,0.7547,79.6,0.045,0.000,0.094,,0,release 1.2 (016782a): SIGNOFF PASS with --record; --release PASS (29 checks); clean checkout PASS; capacitance margin only after timing repair; 0.7 ns of setup kept at global route
019,2026-12-26,hag,signoff,2,54793,1294500,6.9049,59.7,0.163,0.000,0.115,,0,release 1.2 (016782a): SIGNOFF PASS with --record; --release PASS (31 checks); clean checkout PASS; the first whole run failed the scan ports' buffers
019,2026-12-26,hag,signoff,2,,,,,,,,,,idle_power_ratio 13.6% on the routed netlists with extracted parasitics; idle 13.12 mW; workload 96.38 mW; met
020,2026-12-26,hag,grt,2,,,6.8534,61.7,-0.926,,,25734,,pin regions sized to their registers at density 0.69 and 2010.96 um; overflow in the strip's middle; left out
020,2026-12-26,hag,grt,2,,,6.9049,60.0,-0.460,,,21536,,compact pin regions at density 0.69 and release 1.2's 2026.08 um; overflow fivefold; left out
020,2026-12-26,hag,grt,2,,,6.8791,60.8,-0.976,,,20320,,compact pin regions at density 0.69 and 2018.52 um; left out
020,2026-12-26,hag,signoff,2,54793,1281400,6.8791,60.7,0.217,,0.111,8400,1,compact pin regions at density 0.65 and 2018.52 um; ECO clean in five rounds; sign-off DRC NW.b1 beside a bank's west edge
020,2026-12-26,hag,signoff,2,54793,1277700,6.8791,60.7,0.292,,0.109,7708,0,and 2.1 um beside the banks' sides; sign-off clock slew 172.27 ps against 150 at u_regs.addr_q[7]
020,2026-12-26,hag,signoff,2,54793,1263780,6.8791,60.7,0.125,0.000,0.109,7708,0,release 1.3 layout (4b59b92): and a buffer at each register clock pin over 0.16 ns in the ECO; SIGNOFF PASS with --record
020,2026-12-26,hag_part,signoff,2,18783,356270,0.7547,79.6,0.045,0.000,0.094,,0,release 1.3 (4b59b92): clean checkout SIGNOFF PASS with the record; --release PASS (29 checks); the partition of release 1.2
020,2026-12-26,hag,signoff,2,54793,1263780,6.8791,60.7,0.125,0.000,0.109,,0,release 1.3 (4b59b92): clean checkout SIGNOFF PASS with the record (31 checks); --release PASS (31 checks); make -k signoff in 51.5 min
020,2026-12-26,hag,signoff,2,,,,,,,,,,idle_power_ratio 13.6% on the routed netlists with extracted parasitics; idle 13.11 mW; workload 96.18 mW; EM 14.3% and 15.5%; flat timing +0.045 and +0.094 ns; met
021,2026-12-26,hag_eco1,eco,2,55329,,6.8791,,-1.915,,,,,layout 1: COINC_COUNT ORed into the read mux at rdata_q D pins; ECO's extraction
021,2026-12-26,hag_eco1,eco,2,55329,,6.8791,,-1.743,,,,,layout 2: count behind the answer register; patch loads the address flops directly
021,2026-12-26,hag_eco1,signoff,2,55329,,6.8791,,0.1345,,0.109,,0,layout 3: taps and pinned D-pin cells; SIGNOFF FAIL on fanout 16; clock slew 223 ps; unescaped names; frozen layers
021,2026-12-26,hag_eco1,signoff,2,55329,,6.8791,,0.124,,0.109,,0,layout 4: SIGNOFF PASS; scan shift check FAIL (chain cut at the read data OR of rdata_q[7])
021,2026-12-26,hag_eco1,eco,2,55329,,6.8791,,-0.599,,0.110,,,layouts 5 to 7: tie cells moved by repair; repair chaining buffers onto a bank's write data; 0.075 ns left on held start nets
021,2026-12-26,hag_eco1,signoff,2,55329,,6.8791,,0.056,,0.110,,0,layout 8: start nets on missing paths opened; SIGNOFF FAIL on a start net 0.06 ns over its slew limit (ECO's setup shown)
021,2026-12-26,hag_eco1,signoff,2,55329,1266180,6.8791,60.9,0.108,0.000,0.109,,0,release 1.4 (layout 9): SIGNOFF PASS with the record (31 checks); cells added 142; moved/removed/resized 0; nets rerouted 629; idle 13.6%; flat timing +0.045/+0.094
022,2026-12-27,hag_eco1,handoff,2,55329,1266180,6.8791,60.9,0.108,0.000,0.109,,0,release 1.4 hand-off views from the ECO's final database; read-back setup +0.108 hold +0.109 as sign-off; clock hold +0.212/+0.228; no layout change
022,2026-12-27,hag_eco1,signoff,2,55329,1266180,6.8791,60.9,0.108,0.000,0.109,,0,clean checkout of 005653c: make -k signoff 99.5 min (SIGNOFF PASS hag_part/hag/hag_eco1 with records) then make handoff handoff-check PASS; CI 30.9 min beside it
023,2026-12-27,hag_part,route,2,18886,357299,0.7579,79.4,0.603,0.000,0.097,,0,release 1.5 RTL: split sample and restorer gates; placed -0.415/-0.441
023,2026-12-27,hag_part,signoff,2,18886,357299,0.7579,79.4,0.538,0.000,0.094,,0,SIGNOFF PASS with the record (28 checks) and --release (29)
023,2026-12-27,hag,route,2,56858,,6.9178,61.2,-1.814,-19.997,0.008,13652,0,release 1.5 RTL: packer time base, readout reads ahead, held slots counted, write data width; placed +0.167/+0.021
023,2026-12-27,hag,eco,2,56858,,6.9178,61.2,-0.102,,0.111,,434,first ECO: seven func rounds, never electrically clean (a detoured net); not kept
023,2026-12-27,hag,eco,2,56858,1328800,6.9178,61.2,0.242,0.000,0.130,,434,ECO with detoured nets rerouted: fifth func round clean in timing and limits; the router left 434 violations
023,2026-12-27,hag,signoff,2,56858,1328800,6.9178,61.2,0.110,0.000,0.110,,236,SIGNOFF FAIL with the record: routing 367, drc 236, lvs 25 shorts, antenna 21 nets; 26 checks pass; 137.0 mW
024,2026-12-27,hag,grt,2,56858,,6.9178,61.2,0.191,,0.106,13652,,repair again after the repaired nets' new routes (four rounds); stage report from -1.198; overflow of the first global route
024,2026-12-27,hag,grt,2,,,6.9178,,-0.193,,,,,trial: six rounds with a buffer at each bank input over its limit; left out
024,2026-12-27,hag,grt,2,,,6.9178,,-0.296,,,21547,,trial: TopMetal1 held back by half at global routing
024,2026-12-27,hag,route,2,,,6.9178,,-1.731,,,,0,trial: TopMetal1 held back by half; worse than given in full; left out
024,2026-12-27,hag,grt,2,,,6.9178,,-0.008,,-0.013,16255,,trial: each group's own cells held in its channel during global placement; 13% more global-route wire
024,2026-12-27,hag,route,2,,,6.9178,,,,,,6167,trial: the regions above; 6167 violations after 14 minutes of the router's second start; stopped
024,2026-12-27,hag,grt,2,,,6.9178,,-1.969,,,54888,,trial: regions on the column half and the channel's first 500 um; left out
024,2026-12-27,hag,route,2,,,6.9178,61.2,-1.351,-11.055,0.104,,0,detailed route clean in 11 minutes; 309 nets detoured round the banks (up to 3084 um for a span of 689 um)
024,2026-12-27,hag,eco,2,,,6.9178,,-1.149,,0.112,,74,run 023's ECO rounds with a stop rule reading router violations: never routed clean; left out
024,2026-12-27,hag,eco,2,,,6.9178,,-0.559,,0.092,,0,trial: router's routed repair at nominal capacitance alone (+0.156 ns by its own reading); 32 slew or capacitance violations at 1.12 times; left out
024,2026-12-27,hag,eco,2,,,6.9178,,-1.833,,0.092,,0,trial: router's routed repair at 1.12 times the capacitance alone after the shift repair; no cell changed for setup; left out
024,2026-12-27,hag,eco,2,,,6.9178,,0.169,0.000,0.092,,0,router's routed repair: shift at 1.12 times the capacitance, func at nominal then 1.12; judged as sign-off scales the corners
024,2026-12-27,hag,signoff,2,56858,1316400,6.9178,61.2,0.232,0.000,0.095,,0,SIGNOFF PASS with --record (30 checks) and --release (31 checks); 136.68 mW; a clean checkout of c8dff42 gave the same
024,2026-12-27,hag,signoff,2,,,,,,,,,,idle_power_ratio 19.9% on the routed netlists with the sign-off runs' parasitics; idle 19.56 mW; workload 98.48 mW; EM 10.1% and 18.8%; flat timing +0.232 and +0.091 ns; missed
025,2026-12-28,hag,route,2,,,,,-1.454,-8.411,0.078,10585,,trial: the first readout mend (the pass and reads ahead off the readout's last two banks; no writer rule); 1606 router violations at the time limit; not kept
025,2026-12-28,hag,route,2,,,6.9306,,,,,22719,36331,readout mend with the held passed word and the filler's pass (bf2960b): grt 690 edges short of tracks; route stopped at its time limit
025,2026-12-28,hag,grt,2,,,6.9435,,-0.454,,,28531,,trial: the wire bands kept at run 023's heights; left out
025,2026-12-28,hag,grt,2,,,6.9306,,-2.527,,,,,trial: placement density 0.62; 483 edges short of tracks; left out
025,2026-12-28,hag,grt,2,,,6.9306,,-1.769,,,36879,,trial: placement density 0.68; 357 edges short of tracks; left out
025,2026-12-28,hag,route,2,,,6.9306,,,,,19586,56146,trial: placement density 0.70; grt 139 edges short of tracks but the detailed route began at 55912 violations; stopped
025,2026-12-28,hag,route,2,,,,,,,,,36581,passed word in the ahead buffer (332e406): grt 633 edges short of tracks; 46387 violations in the first iteration; stopped
025,2026-12-28,hag,grt,2,57093,,6.9049,61.7,-0.771,,0.065,13206,,reads ahead off only the packer's bank (5201f5d): 134 edges short of tracks; grt repair rounds from -1.006 ns; placed -0.703/+0.035
025,2026-12-28,hag,route,2,57093,,6.9049,61.7,-2.535,-65.564,0.073,,123,route stage: 17867 violations in the first iteration; 123 left where the count stopped falling; over the southern banks of group 2
025,2026-12-28,hag,eco,2,57093,,6.9049,61.7,0.177,0.000,0.092,,0,router's routed repair as in run 024: shift at 1.12 times the capacitance; func at nominal then 1.12; no router violation
025,2026-12-28,hag,eco,2,57093,,6.9049,61.7,0.177,0.000,0.064,,0,port register clocks: u_regs.wdata_q[1] and group 2's read flag from 3.818 and 3.819 ns to 3.095 and 3.057 ns (mean 3.130 ns); func repaired at 1.12 times
025,2026-12-28,hag,route,2,,,6.9049,,-2.086,-52.321,,,677,trial: placement density 0.70 on the final RTL; 677 violations left against 123 at 0.65; left out
025,2026-12-28,hag_part,signoff,2,18886,357299,0.7579,79.4,0.538,0.000,0.094,,0,run 023's partition signed off again for the top's checks: SIGNOFF PASS (29 checks); 18.59 mW
025,2026-12-28,hag,signoff,2,57073,1283110,6.9049,61.7,0.215,0.000,0.097,,0,SIGNOFF PASS with --record (30 checks) and --release; 134.33 mW
025,2026-12-28,hag,signoff,2,,,,,,,,,,idle_power_ratio 19.7% on the routed netlists with the sign-off runs' parasitics; idle 19.50 mW; workload 98.78 mW; EM 10.1% and 16.4%; flat timing +0.215 and +0.094 ns; missed
