run,stage,synthesized_cells,placed_instances,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,core_um2,note
place_01a,detailed placement,51766,,56.9,-0.829,-51.47,-0.668,0.0996,not routed,3028400,first placement of the full RTL; no timing repair after placement
place_01b,detailed placement,51766,,,-1.396,-81.94,-0.670,,not routed,,as place_01a with the synthesis buffers removed before placement; rejected
place_01c,detailed placement,46601,53014,57.5,0.379,0.000,-0.669,0.0996,not routed,3028400,setup repair after detailed placement; hold left to the clock tree
cts_01a,clock tree,37110,,58.9,-0.14,-0.23,-0.00,,not routed,2626623,stock tree on the one-lane placement; insertion 1.81 to 2.81 ns with 0.99 ns of skew; no repair
cts_01b,clock tree,37110,,,-0.13,-0.25,-1.34,,not routed,2626623,as cts_01a with the skew bounded at 0.15 ns; insertion 1.47 to 1.60 ns; no repair
cts_01c,clock tree,37110,,,0.573,0.000,0.101,,not routed,2626623,trunk on Metal5 and TopMetal1; SRAM clocks 0.41 to 0.48 ns early; repair at both corners with 465 hold cells
route_01,global route,36654,,,0.389,0.000,0.100,14938,not routed,2595840,failed: 912 nets cross the tone rows southward; channel 49 um
route_02,global route,36654,,,0.394,0.000,0.100,78927,not routed,2595840,failed: tone buffer held in the channel by a region through every step; ties and clock buffers pushed out
route_03,global route,36654,,,,,0.100,23783,not routed,2595840,failed: region released after global placement; 1238 southward nets left
route_04,detailed route,36654,,,0.693,0.000,0.100,125,0 router,2595840,scan chain order fixed; overflow counted against the derated capacity with every edge keeping free tracks
final_01,GDS,36654,,58.6,0.384,0.000,0.038,9,0 router,2595840,sign-off slack and electrical on extracted wires; one SRAM output at 64.39 fF over its 64 fF limit
final_02,GDS,36654,,,0.536,0.000,0.004,3,0 router,2595840,capacitance and slew repaired with 10% margin; fast-corner hold into the SRAMs 3.6 ps
final_03,GDS,36654,44458,58.9,0.335,0.000,0.080,1,0 router,2595840,0.1 ns more hold margin at the SRAM inputs; 1108 hold cells; insertion at most 2.098 ns
final_04,GDS,36654,44596,59.0,0.267,0.000,0.084,2,0 router,2595840,layout slew limit of 1.5 ns; worst data slew 0.26 ns; 914 hold cells; insertion at most 1.794 ns
signoff_01,sign-off,36654,44596,59.0,0.267,0.000,0.084,2,0,2595840,whole sign-off run on final_04 rebuilt from clean: SIGNOFF PASS in both modes at every corner
signoff_02,sign-off,36654,44596,59.0,0.267,0.000,0.084,2,0,2595840,make signoff from a clean build folder at the frozen outline: SIGNOFF PASS with the record check; views within 43 ps of flat timing
ports_01,GDS,36654,,59.1,0.597,0.000,0.071,,0,2595840,a fixed cell beside every signal pin: pin wires at most 18.4 um and 10.2 fF; views within 12.5 ps; 836 hold cells
signoff_03,sign-off,38306,46355,59.9,0.622,0.000,0.070,,0,2595840,make signoff after the port cells and the interpolated fit metric (RTL 9be0a15): SIGNOFF PASS with --record; 956 hold cells; 95 of 95 grid cases
views_02,views,38306,46355,59.9,,,,,,2595840,views of both modes at every corner from signoff_03: arcs within 14.2 ps with the clock driver; transitions within 2.0 ps; pin capacitances within 0.001 fF
release_01a,sign-off,38306,46355,59.9,0.622,0.000,0.070,,0,2595840,make signoff --release in a fresh clone of 5db17b5 with no lock beside it: SIGNOFF PASS with the lock not compared; figures as signoff_03
release_01b,sign-off,38306,46355,59.9,0.622,0.000,0.070,,0,2595840,make signoff --release in a fresh clone of 5db17b5 beside the lock: SIGNOFF PASS with nothing open; layout and views identical to signoff_03
eco_01,sign-off,43285,52331,63.7,-0.435,-1.021,0.029,,0,2595840,first sign-off of the 1.1 ECO (eco_try1): DRC LVS equiv bench pass; setup on the start path, clock slew at tb0's latch gate, an SRAM pin's load and one unlisted tie fail
eco_02,sign-off,43285,54342,64.2,0.125,0.000,0.042,,0,2595840,ECO of release 1.1 from the stamps at commit 3f81155: 28 checks pass (DRC LVS equiv frozen slack); clocks (3 port registers 1.258 ns early; 152.5 ps typ slew) and the ECO goals (8769 cells added; 14105 nets rerouted) fail
eco_03,sign-off,43459,52321,63.6,0.267,0.000,0.056,,0,2595840,closure RTL (gated self-test; start from registers; read unit) on the stages of a400e97 without --record: clocks pass; cells added 6744 and nets rerouted 10457 within the goals; workload power 32.26 mW over the goal of 31.88; views move tone-in hold +0.132 ns and APB input setup +2.124 ns
eco_04,sign-off,43459,52176,63.6,0.018,0.000,0.068,,0,2595840,closure RTL on the stages of 0218459 (gates at their taps; fixed 1.0 clock wires) with --record: SIGNOFF OPEN with 29 checks passed incl. clocks frozen equiv DRC LVS; goals open for workload power (32.05 mW) and nets rerouted (13051); views bounds missed for tone-in hold (+0.121 ns) and APB input setup (4.661 ns)
dual_place_01,detailed placement,51138,56693,57.2,0.543,0.000,-0.632,,not routed,3163096,two-lane derivative (RTL e2c3547): first placement with ideal clocks; worst paths SRAM reads into their capture registers; the two-lane sum at edge 4 +0.902 ns
dual_01,sign-off,51138,60279,58.9,0.241,0.000,0.065,,0,3163096,two-lane derivative's first full pass: 22 checks of logic timing layout and decks pass (bench coverage and mutants pass in their own run); 1099 hold cells of which 134 on the BIST data and mask pins
dual_02,sign-off,51138,60168,58.9,0.497,0.000,0.073,325,0,3163096,frozen outline and one delay behind each BIST pattern register: SIGNOFF FAIL on one failing-bit net of tb2 detoured round the second tone row (366.4 fF against 300); 1087 hold cells; own checks miss clock slew (236 ps) and A_BIST_EN (-0.064 ns) at the BIST clocks
dual_03,sign-off,53091,61562,59.0,0.361,0.000,0.058,132,0,3163096,tone failing bits selected in the channel with the tone buffer's ports kept and the BIST clocks on their SRAM clock nets: SIGNOFF PASS with --record (29 checks); own checks pass but clock slew at 4 inner tree pins (182 ps against 150 at typical)
dual_04,sign-off,53091,61367,59.1,0.624,0.000,0.098,132,0,3163096,tree wires bounded to 400 um between tree cells: SIGNOFF PASS with --record (29 checks) and every own check passing; clock slew 120 ps at the worst tree pin at typical; insertion 2.251 ns; 879 hold cells
release_02,sign-off,53091,61367,59.1,0.624,0.000,0.098,132,0,3163096,make signoff as one command from a clean clone of 9780571: release 1.0 and 2.0 SIGNOFF PASS with --release and the lock compared; 1.1 SIGNOFF OPEN with its listed misses; every DEF and netlist at its recorded sums; every own check passing
power_01,power budget,53091,61367,59.1,0.624,0.000,0.098,132,0,3163096,release 2.0 layout of release_02 split by class, enable group and tree level from the sign-off power table: 37.11 mW; free registers 13.87 mW internal; tree 11.35 mW; gating the free groups of eight units recovers at most 13.25 mW
lp_tree_t11,sign-off subset,53091,,,0.469,0.000,0.078,131,0,3163096,release 2.0's placement with the tree built for power (trunk wire model; no 400 um bound; inverter leaves; cells sized to 125/110 ps at slow; wide rule over 200 um; 5% cap share): tree 7.25 mW; workload 33.00 mW; slew 140 ps slow
lp_gating,sign-off subset,51255,,,0.883,0.000,0.064,,0,3163096,release 2.1's gated RTL with release 2.0's tree stage: workload 24.79 mW; power slack clocks and electrical pass
low_power_01a,sign-off,51255,59893,58.5,0.754,0.000,0.079,112,0,3163096,release 2.1 at commit 7c7abfa: 28 checks pass; rtl fails on the egress FIFO read as an unmapped memory ($mem_v2)
low_power_01,sign-off,51255,59893,58.5,0.754,0.000,0.079,112,0,3163096,release 2.1 at commit 43a88b7 with each FIFO entry a register of its own: SIGNOFF PASS with --record (29 checks); power_mw 23.19 against the 30.0 goal; clock slew 132 ps slow; insertion 2.316 ns; 1656 hold cells
standalone_01,sign-off,51255,59893,58.5,0.754,0.000,0.079,112,0,3163096,make signoff-2.0 and make signoff-2.1 with --release each alone in a clean clone of c9693a1: both SIGNOFF PASS (30 checks) with their recorded DEF and netlist sums and every own check passing
spares_01,sign-off,51255,61111,59.4,0.828,0.000,0.101,131,0,3163096,release 2.2 at commit eeba476: 70 spare modules (1750 cells) and chains ordered by clock branch; SIGNOFF PASS with --record (29 checks); power_mw 23.05; insertion 2.616 ns; 1273 hold cells (44 on scan inputs)
release_03,sign-off,,,,,,,,,,make signoff over releases 1.0 to 2.1 in two streams in a clean clone of 4fbb081 with --release on 1.0 2.0 2.1: 149.9 min on a loaded machine; 1.0 2.0 2.1 SIGNOFF PASS; 1.1 SIGNOFF OPEN on its listed misses; every routed DEF and netlist at its recorded sums
standalone_02,sign-off,51255,61111,59.4,0.828,0.000,0.101,131,0,3163096,make signoff-2.2 with --release alone in a clean clone of d9d5fd5: SIGNOFF PASS (30 checks) with the recorded DEF and netlist sums and every own check passing; 59.5 min 13.87 GB
bypass_01,sign-off,,61111,59.4,0.822,0.000,0.101,,0,3163096,release 2.3 first metal-only ECO on release 2.2: 42 spares bound, 133 nets rerouted; SIGNOFF PASS with --record (30 checks) power 23.067; own checks miss clock slew 151 ps slow, APB input setup arc +1.265 ns, chain balance
bypass_02,sign-off,51341,61111,59.4,0.828,0.000,0.069,,0,3163096,release 2.3 second metal-only ECO on release 2.2 (stages of 3d10033): 41 synthesized patch cells and 6 spares added by the layout (47 used); 176 nets rerouted; SIGNOFF PASS with --record (30 checks) power 23.07; 26 of 27 own checks pass; APB input setup arc +0.762 ns and shift-mode reset setup +1.104 ns over the 50 ps bound
release_04,sign-off,,,,,,,,,,make signoff over releases 1.0 to 2.3 in three streams in a clean clone of e5d469e with --release on 1.0 2.0 2.1 2.2: 159.9 min; 1.0 2.0 2.1 2.2 SIGNOFF PASS; 2.3 SIGNOFF PASS and 26 of 27 own checks (arcs listed); 1.1 SIGNOFF OPEN on its listed misses; every routed DEF and netlist at its recorded sums
mend_01,sign-off,51709,229446,59.7,0.506,0.000,0.075,484,0,3163096,release 2.4: the two-lane top with the bypass folded in and four faults mended laid out whole by make sp-final THREADS=8 (RTL of fb8d2d7 flow of fd15a84); SIGNOFF PASS with --record (29 checks) power 23.13 mW; every own check passes; first route failed parasitics on one spare tie net until the route stage routed that module again
release_1_2_01,sign-off,41924,,61.2,0.596,0.000,0.096,352,0,2595800,release 1.2: fenite_ric with its self-test and the four mends laid out whole by make final THREADS=6 (RTL of 5f5ddc6 flow of f327665) with a corridor in the second tone row; 29 sign-off checks pass and the record fails on release 1.0 figures; own checks pass but utilization 61.2% placed (listed)
release_05,sign-off,,,,,,,,,,make signoff in a clean clone of d652207 with --release on 2.4 and --record on 1.2: 95.4 min in two streams; 2.4 SIGNOFF PASS --release (30 checks) and every own check; 1.2 SIGNOFF PASS --record then --release (30 checks) and its listed utilization miss; both routed DEF and netlist at the recorded sums
