run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-d12,uncommitted,synthesis,-1.568,-596.781,,,,751520.9,27358,"SOVA_DEPTH 12, 26453 logic cells, build/synth; ideal clocks and fan-out wires, layout estimate met by 0.08 ns; proved equivalent to the RTL"
sweep-d8,uncommitted,synthesis,-1.058,-415.111,,,,700904.4,24088,"SOVA_DEPTH 8, 23589 logic cells; layout estimate met by 0.09 ns"
sweep-d12,uncommitted,synthesis,-1.636,-573.517,,,,745461.1,27229,"SOVA_DEPTH 12, 26265 logic cells; layout estimate met by 0.07 ns"
sweep-d16,uncommitted,synthesis,-1.449,-539.418,,,,796410.1,30611,"SOVA_DEPTH 16, 29480 logic cells; layout estimate met by 0.10 ns"
sweep-d20,uncommitted,synthesis,-1.271,-401.477,,,,851881.4,34275,"SOVA_DEPTH 20, 32822 logic cells; layout estimate met by 0.06 ns"
place-01,uncommitted,place,0.530,0.000,-0.368,0.0953,,498388,31074,"SOVA_DEPTH 12, make flow on build/synth/pchd.v; ideal clocks, 5% OCV; data setup 0.530, recovery 1.571; hold before any tree; 16 unconstrained scan endpoints fail the gate; capture registers within 47.6 um"
sweep-d18,uncommitted,synthesis,-1.529,,,,,822198.8,32289,"SOVA_DEPTH 18, 31001 logic cells"
sweep-d19,uncommitted,synthesis,-1.697,,,,,835866.7,33251,"SOVA_DEPTH 19, 31883 logic cells, nearest 32000; chosen"
sweep-d20b,uncommitted,synthesis,-1.525,,,,,846393.3,33868,"SOVA_DEPTH 20, 32517 logic cells, RTL as placed in place-01"
place-02,f7e6590,place,0.963,0.000,-0.241,,,613329,38159,"SOVA_DEPTH 19; offer registered in the sequencer, configuration beside the packet reader; ideal clocks, 5% OCV; first attempt before the fix -0.771"
cts-01,uncommitted,cts,0.976,0.000,0.100,,,627846,38520,"SOVA_DEPTH 19, make layout; both modes at slow and fast, placement estimates; clk_core insertion 1.743 ns, skew 0.265 ns at slow with derates; 28 free sink slots under u_cfg and u_seq; buffers size 4 and up, no buffer distance, regions released"
route-01,uncommitted,route,1.029,0.000,0.038,0,0,628098,38549,"Extracted, both modes; shift setup 2.417; insertion 1.689 ns, skew 0.327 ns; 0 antenna faults; sign-off slack, electrical, clocks, placement, macros, grid, routing and antenna pass (setup 1.155, hold 0.030)"
signoff-01,a1e172b,signoff,1.155,0.000,0.030,0,0,628098,38549,"whole sign-off run: 27 passed; crossings failed on the shift entry (fixed), record missing; mutants open 23 of 30"
rtl-freeze,a1e172b,freeze,,,,,,,31950,"RTL frozen; die 1675.68 x 1126.44 um, 1887553 um2 at 46% starting utilization"
checks-01,6f1bc72,checks,,,,,,,,"make signoff from a clean checkout: scan shift 0 mismatches in 8 chains, no unknown control output, idle power 9.7% of load, utilization 45.92%, insertion 1.680 ns, skew 0.326 ns, 28 and 52 free slots; each broken input fails"
signoff-02,6f1bc72,signoff,1.153,0.000,0.057,0,0,629346,38771,"make signoff from a clean checkout: SIGNOFF PASS, 29 passed; IR 0.024%; mutants 26 of 30"
eco1-01,uncommitted,eco,0.732,0.000,0.059,0,0,632953,38918,"false-page guard by script on build/flow/final.odb: 147 cells added (37 registers), 0 moved; proved equivalent to the patched RTL by the equivalence checker; scan shift passes; whole sign-off 29 passed, mutants 25 of 30 and record failed"
eco2-01,uncommitted,eco,-2.522,,0.059,0,0,,39102,"burst erasure by script on build/eco1/final.odb: 184 cells added (11 registers), over the 150 allowed; proved equivalent to the patched RTL by the equivalence checker; scan shift passes; partial sign-off fails slack, fan-out and cells_added"
eco2-02,uncommitted,eco,0.919,0.000,0.059,0,,634735,39030,"burst erasure by script on build/eco1/final.odb, patched at 16 points: 144 cells added (11 registers), 0 moved, 32 removed; proved equivalent to the patched RTL by the equivalence checker; scan shift passes; no router violation, deck checks not run; partial sign-off (logic, layout, timing, project) passed every check but goals, which lacks the bench figures, and record"
eco1-02,9f0dd0a,signoff,0.732,0.000,0.059,0,0,,38918,"whole sign-off of ECO 1 with --record: SIGNOFF PASS, 30 passed; 147 cells added, 0 moved"
eco2-03,468fdea,signoff,0.919,0.000,0.059,0,0,,39030,"whole sign-off of ECO 2 with --record: SIGNOFF PASS, 30 passed; 144 cells added, 32 removed, 0 moved"
idle-02,814ec41,checks,,,,,,,,"idle power with each level's sign-off extraction, slow corner: base 10.8%, ECO 1 11.1%, ECO 2 11.1% of full load"
eco1-03,5d9851d,eco,0.505,0.000,0.069,0,0,631901,38900,"second form of the false-page guard, record runs/eco1-02.rst: thresholds load from the read word, 24 new registers all on their own gates' leaves, 129 cells added (after the fan-out fix of becc9f2), 0 moved; proved equivalent by the equivalence checker; partial sign-off setup +0.422 ns"
eco2-04,85ea1a9,eco,0.466,0.000,0.069,0,0,633746,39012,"burst erasure on the second ECO 1, record runs/eco2-02.rst: 138 cells added, 26 removed, 0 moved, 11 registers on their own gates' leaves; proved equivalent; mutants 26 of 30 after the TSC write added to the config case"
signoff-03,1734b7f,signoff,0.364,0.000,0.057,0,0,633746,39012,"make signoff SIGNOFF_ARGS=--record from a clean checkout, 6079 s: SIGNOFF PASS at base (setup +1.153), ECO 1 (+0.422) and ECO 2 (+0.364); hold +0.057/+0.058/+0.058; idle power 10.8/10.9/10.9%; skew 0.311/0.385/0.557 ns; views within 1.7 ps; figures of ECO 2 in the columns"
release-01,1734b7f,release,0.364,0.000,0.057,0,0,633746,39012,"signoff run --release on each level of the signoff-03 build, 4 threads: SIGNOFF PASS pchd-base 30 passed, pchd-eco1 31, pchd-eco2 31; record 22 of 22 at each; DRC main rules only, as at a release of over 10,000 cells"
signoff-04,e459883,signoff,0.373,0.000,0.057,0,0,633746,39011,"second make signoff SIGNOFF_ARGS=--record from a clean checkout, 6037 s, after ECO 2's registers moved to leaves that clock registers: SIGNOFF PASS at base (+1.153), ECO 1 (+0.422) and ECO 2 (+0.373); skew over every sink 0.311/0.385/0.391 ns; idle 10.8/10.9/10.9%; views within 1.7 ps; figures of ECO 2 in the columns"
release-02,e459883,release,0.373,0.000,0.057,0,0,633746,39011,"signoff run --release on each level of the signoff-04 build, 4 threads: SIGNOFF PASS pchd-base 30 passed, pchd-eco1 31, pchd-eco2 31; record 22 of 22 at each; DRC main rules only, as at a release of over 10,000 cells"
signoff-05a,0fd2d79,signoff,0.395,0.000,0.061,0,0,633806,39481,"first make signoff SIGNOFF_ARGS=--record of release 1.1 from a clean checkout, 7200 s: SIGNOFF PASS at base (+1.015), ECO 1 (+0.288), ECO 2 (+0.394) and ECO 3 (+0.395); stopped at ECO 3's idle power, whose activity runs used the base bench with bit 18 expected at 0; figures of ECO 3 in the columns"
signoff-05b,e84a672,signoff,,,,,,,,"second make signoff SIGNOFF_ARGS=--record of release 1.1 from a clean checkout: SIGNOFF PASS at base and ECO 1, base DEF and netlist byte-identical to signoff-05a; ended by a restart of the machine during ECO 2's sign-off run, which lost its log and build folder, so no figures are given"
signoff-05,e84a672,signoff,0.395,0.000,0.061,0,0,633806,39481,"make signoff SIGNOFF_ARGS=--record of release 1.1 from a clean checkout, 14548 s beside the release runs: SIGNOFF PASS at base (+1.015), ECO 1 (+0.288), ECO 2 (+0.394) and ECO 3 (+0.395); hold +0.060/+0.061/+0.061/+0.061; skew over every sink 0.274/0.335/0.351/0.351 ns; idle 11.2% at each level; views within 1.3 ps; ECO 3 0 cells added or moved, 7 metal and via masks changed; figures of ECO 3 in the columns"
power-t1,c3b7f2d,route,0.534,0.000,0.061,0,0,631482,39663,"release 1.2 trial 1: trunk clock gate in the RTL, per-gate sink reserves; 2 min from synthesis to routing at 4 threads; sign-off power_mw 9.440 (typical, --only power), idle 0.317 mW and workload 8.693 mW at the slow corner with the router's extraction; insertion 2.310 ns, skew 0.309 ns; ECO 1 127 cells, +0.283 ns at global route, +0.124 ns in sign-off slack; ECO 2 147 cells, +0.314 ns (runs/power-02.rst)"
power-t2,uncommitted,route,0.626,0.000,0.060,0,0,630618,39529,"release 1.2 trial 2: trial 1 with the free branch's single-load clock buffers rebuilt as sg13g2_buf_1; idle 0.277 mW and workload 8.653 mW at the slow corner with the router's extraction; insertion 2.299 ns, skew 0.319 ns; ECO 1 126 cells, +0.313 ns; ECO 2 147 cells, +0.210 ns at global route; not taken (runs/power-02.rst)"
signoff-06a,7c2e165,signoff,0.534,0.000,0.061,0,5,631482,39663,"first make signoff SIGNOFF_ARGS=--record of release 1.2 from a clean checkout: the core was sized from the new netlist, so the die grew to 1,681.44 by 1,130.22 um, past the locked area goal, and the base's DRC found 5 NW.b1 markers between tie cells and the north macros' corners; stopped in the base's sign-off run after 48 minutes (runs/power-02.rst, trial 3)"
signoff-06b,7f24bbf,signoff,0.898,0.000,0.039,0,0,631342,39563,"second make signoff SIGNOFF_ARGS=--record of release 1.2 on the frozen outline: base SIGNOFF OPEN (28 passed, open: mutants), 9.423 mW, idle 0.315 mW (3.6%); stopped by the base's clock-tree check, u_sbank2's macro clock after its capture register by under 1 ps with the sign-off parasitics (insertion 2.115 ns, skew 0.326 ns); figures of the base in the columns"
signoff-06c,d6bedc8,signoff,0.984,0.000,0.043,0,0,631119,39563,"third make signoff SIGNOFF_ARGS=--record of release 1.2 from a clean checkout: base SIGNOFF OPEN (28 passed, open: mutants), 9.413 mW, idle 0.314 mW (3.6%); ECO 1 SIGNOFF FAIL, its power and IR checks stopped because the ECO bench runs carried their case folder as a second plusarg and no run was named test=workload; continued from 7dcc54a until a machine stop during ECO 2's sign-off run; figures of the base in the columns"
signoff-06d,7174750,signoff,0.984,0.000,0.043,0,0,631119,39563,"fourth make signoff SIGNOFF_ARGS=--record of release 1.2 from a clean checkout: base SIGNOFF OPEN with the figures of signoff-06; ECO 1's sign-off run killed by the kernel for want of memory with a release run of the base beside it (each sign-off run held about 18 GB); that release run gave SIGNOFF FAIL, 29 passed, failed: mutants; figures of the base in the columns"
signoff-06,7174750,signoff,0.144,0.000,0.039,0,0,635680,39809,"make signoff SIGNOFF_ARGS=--record of release 1.2 from a clean checkout, 7661 s: SIGNOFF OPEN at base (+0.984), ECO 1 (+0.095), ECO 2 (+0.144) and ECO 3 (+0.144), open: mutants at each (tb/pending); power 9.413/9.443/9.453/9.453 mW; idle 0.314/0.316/0.316/0.316 mW (3.6%); skew over every sink 0.329/0.330/0.329/0.329 ns; ECO 3 0 cells added or moved, 7 metal and via masks changed; figures of ECO 3 in the columns"
release-03,7174750,release,0.144,0.000,0.039,0,0,635680,39809,"signoff run --release on each level of the signoff-06 build, one at a time at 8 threads after it: SIGNOFF FAIL at pchd-base (29 passed), pchd-eco1, pchd-eco2 and pchd-eco3 (30 passed each), failed: mutants alone, which a release does not take from tb/pending; figures of ECO 3 in the columns"
signoff-07a,eef2f9e,signoff,0.569,0.000,0.069,0,0,629987,39434,"make signoff SIGNOFF_ARGS=--record of release 1.3 from a clean checkout: base SIGNOFF OPEN (+0.837 ns, 9.394 mW, open: mutants 23 of 30), ECO 1 SIGNOFF OPEN (+0.569 ns, 9.423 mW, open: mutants 24 of 30); ECO 2 SIGNOFF FAIL on the frozen check alone, whose exceptions still named two repair cells of the 1.2 layout (rebuffer9216, remap10077) and not the gates _29728_ and _29729_ that ECO 2 removes on the 1.3 base; figures of ECO 1 in the columns"
signoff-07,c592045,signoff,0.437,0.000,0.068,0,0,631758,39553,"the signoff-07a build continued from c592045 with make -o signoff-base signoff-eco2 signoff-eco3 SIGNOFF_ARGS=--record, every ECO 2 stage kept: SIGNOFF OPEN at base (+0.837), ECO 1 (+0.569), ECO 2 (+0.438) and ECO 3 (+0.437), open: mutants at each (23/24/24/24 of 30, tb/pending); power 9.394/9.423/9.433/9.434 mW; idle 0.309/0.310/0.310/0.310 mW (3.5%); insertion 2.188/2.254/2.274/2.273 ns, skew 0.264/0.328/0.343/0.343 ns; pins equal to the plan at every level; ECO 1 and ECO 2 added 141 and 150 cells, ECO 3 none with 7 metal and via masks changed; figures of ECO 3 in the columns"
release-04,c592045,release,0.837,0.000,0.069,0,0,627089,39293,"signoff run --release on the base of the signoff-07 build, alone at 8 threads after it: SIGNOFF FAIL, 29 passed, failed: mutants alone (24 of 30, mutant 12 proved equivalent in this run), which a release does not take from tb/pending; figures of the base in the columns"
release-04b,c592045,release,0.569,0.000,0.069,0,0,629986,39434,"signoff run -D variant=eco1 --release on ECO 1 of the signoff-07 build, alone at 8 threads after the base's: SIGNOFF FAIL, 30 passed, failed: mutants alone (24 of 30); figures of ECO 1 in the columns"
signoff-08,0c9136c,signoff,0.437,0.000,0.068,0,0,631758,39553,"make signoff SIGNOFF_ARGS=--record of release 1.3 in one run from a clean checkout, 05:58 to 08:22: SIGNOFF OPEN at base (+0.837), ECO 1 (+0.569), ECO 2 (+0.438) and ECO 3 (+0.437), open: mutants at each (24 of 30 at every level, the bmu gate's mutant proved equivalent everywhere); the placement gate reads a single unconstrained endpoint and make report-bad fails on one; ECO 1's frozen check passed with only its 24 new sinks excepted; layouts and runs/signoff.csv equal to signoff-07's; figures of ECO 3 in the columns"
release-05,0c9136c,release,0.438,0.000,0.068,0,0,631758,39553,"signoff run -D variant=eco2 --release on ECO 2 of the signoff-08 build, alone at 8 threads after it: SIGNOFF FAIL, 30 passed, failed: mutants alone (24 of 30); figures of ECO 2 in the columns"
release-05b,0c9136c,release,0.437,0.000,0.068,0,0,631758,39553,"signoff run -D variant=eco3 --release on ECO 3 of the signoff-08 build, alone after ECO 2's: SIGNOFF FAIL, 30 passed, failed: mutants alone (24 of 30); figures of ECO 3 in the columns"
release-05c,0c9136c,release,0.569,0.000,0.069,0,0,629987,39434,"signoff run -D variant=eco1 --release on ECO 1 of the signoff-08 build, alone after ECO 3's: SIGNOFF FAIL, 30 passed, failed: mutants alone (24 of 30); frozen passed with only ECO 1's 24 new sinks excepted; figures of ECO 1 in the columns"
release-05d,0c9136c,release,0.837,0.000,0.069,0,0,627089,39293,"signoff run --release on the base of the signoff-08 build, alone after ECO 1's: SIGNOFF FAIL, 29 passed, failed: mutants alone (24 of 30); figures of the base in the columns"
