.. ===========================================================================
.. runs.rst: table of runs
.. ===========================================================================

================
Emporia-WVD runs
================

Table 1 lists every run that decided something, oldest first. Slacks are at
ss_100C_1v60 for setup and at the worst corner for hold, in ns. A dash means
the stage did not produce the figure.

Table 1. Runs

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 8 8 8 8 8 22

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``num_decoders``
     - ``2bd3ce6``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 51,291 cells, 466,990 um2 (4 decoders)
   * - ``bench``
     - ``54df1fb``
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - ``section_cycles`` 985
   * - ``placement``
     - ``55d6882``
     - detailed placement
     - +0.553
     - 0
     - +0.065
     - -
     - -
     - 46.26% of the L-shaped core
   * - ``clock_tree``
     - ``55d6882``
     - global route
     - +0.455
     - 0
     - +0.074
     - 0
     - -
     - hold buffers 0.5% of cell area
   * - ``crossings``
     - ``cbca221``
     - structure and crossings on the tree database
     - -
     - -
     - -
     - -
     - -
     - 1 crossing fault found and fixed in the RTL
   * - ``routed_1``
     - ``9493e1e``
     - GDS and the whole sign-off
     - -0.355
     - -6.822
     - -0.038
     - 0
     - 85
     - 22 checks passed, 8 failed, 46.93% of the L-shaped core
   * - ``routed_2``
     - ``87653cd``
     - GDS and the whole sign-off
     - -0.393
     - -10.779
     - +0.096
     - 0
     - 85
     - 24 checks passed, 5 failed, 47.11% of the L-shaped core
   * - ``routed_3``
     - ``00c7ca9``, eco stage of ``4756624``
     - GDS and the whole sign-off, one ``make signoff``
     - +0.042
     - 0
     - +0.087
     - 0
     - 0
     - 23 checks passed, 2 open, record failed, 47.21% of the L-shaped core

   * - ``rc_correlation``
     - ``f1ce9d7``
     - estimates of ``routed_3`` against its extraction
     - -
     - -
     - -
     - -
     - -
     - long-net capacitance ratio 0.481 with the tech LEF's RC, 1.001 fitted
   * - ``groute_rc``
     - ``2596494``
     - global route of ``routed_3`` with the fitted RC
     - +0.150
     - 0
     - +0.107
     - 0
     - -
     - 3,075 slew misses seen and repaired, 1,363 buffers (+1.0% area)
   * - ``tree_rc``
     - ``aba68da``
     - tree and its repair on ``routed_3``, placement estimates
     - +0.811
     - 0
     - +0.185
     - -
     - -
     - insertion 3.720 ns at ss (missed), core skew 0.425 ns, hold buffers 2.2%
   * - ``closure_1``
     - ``routed_3`` to detailed route, eco rounds of ``4feb07e``
     - GDS and the whole sign-off, first repair round only
     - +0.292
     - 0
     - +0.088
     - 0
     - 0
     - 27 checks passed, slew and record open, 47.39% of the L-shaped core
   * - ``closure_2``
     - ``closure_1`` and a second round of ``aba68da``
     - GDS, sign-off of electrical, slack, clocks, antenna and routing
     - +0.271
     - 0
     - +0.088
     - 0
     - -
     - 227 slew pins over at ss, 6 at tt; slack, antenna and routing pass
   * - ``tree_trunk``
     - ``95cb446``
     - tree of the first fitted-RC build, placement estimates
     - -
     - -
     - -
     - -
     - -
     - insertion 3.516 ns at ss (missed, was 3.706), core skew 0.489 ns, SRAM offset -0.930 ns
   * - ``deciding_1``
     - ``95cb446``
     - repair after placement, stopped on 71 unconstrained tied endpoints
     - -
     - -
     - -
     - -
     - -
     - placement 1,323 s from an empty build folder
   * - ``deciding_2``
     - ``16d54d7``, placement of ``deciding_1``
     - second eco round, stopped on a taken cell name
     - +0.418
     - 0
     - +0.008
     - 0
     - -
     - extracted detailed route: 197 slew and capacitance misses, insertion 3.864 ns, SRAM offset -1.247 ns
   * - ``deciding_3``
     - ``15c7466`` then ``85a1448``, detailed route of ``deciding_2``
     - GDS and the whole sign-off
     - +0.358
     - 0
     - +0.078
     - 0
     - 0
     - SIGNOFF OPEN, slew open (74 pins at ss), insertion 4.168 ns at ss, 47.93% of the L-shaped core
   * - ``route_trials``
     - ``fe2ebf1`` (``scripts/route_detours.tcl``)
     - global route of ``deciding_3``'s ``shift_repair`` database, four settings
     - -
     - -
     - -
     - 0
     - -
     - detours (guides over twice the half-perimeter plus 300 um): 29 with 15% of met3 and 10% of met4 held back, 4 with none
   * - ``seeded_4``
     - ``fe2ebf1``, synthesis to stitching of ``deciding_3`` (same stage keys)
     - GDS and the whole sign-off
     - +0.413
     - 0
     - +0.074
     - 0
     - 0
     - SIGNOFF OPEN: slew 1 pin at ss (``u_lb1.u_sram/din0[29]``, 0.7602 ns), record; databases equal ``deciding_4``'s from the tree stage on
   * - ``deciding_4``
     - ``fe2ebf1``, empty build folder, fresh checkout
     - GDS and the whole sign-off
     - +0.413
     - 0
     - +0.074
     - 0
     - 0
     - SIGNOFF OPEN, slew 1 pin at ss (0.7602 ns) and record (file of ``routed_2``); own checks pass but insertion 4.102 ns at ss; 47.88% of the L-shaped core
   * - ``upsize_4``
     - ``fe2ebf1`` with the eco round of ``a95604c``, detailed route of ``seeded_4``
     - first eco round, stopped by hand in its second route attempt
     - -
     - -
     - -
     - -
     - -
     - three drivers made larger on the extracted wires (``din0[29]`` 0.760 -> 0.711 ns); not finished
   * - ``preview_5``
     - ``e5d75a1``, stages up to detailed route of ``deciding_4`` (same keys)
     - GDS, then sign-off up to LVS; the machine was shut down before the verdict
     - +0.413
     - 0
     - +0.074
     - 0
     - -
     - both eco rounds finished: 3 drivers made larger, 10 cells changed in round 2, SRAM offset error 0.006 ns, no slew or capacitance miss in the flow's last report; equivalence and LVS passed
   * - ``deciding_5``
     - ``4f52f9e``, empty build folder, fresh checkout, new machine
     - GDS and the whole sign-off in 2 h 15 min
     - +0.413
     - 0
     - +0.074
     - 0
     - 0
     - SIGNOFF FAIL, 28 checks passed; electrical failed only on its pending slew row, under which nothing failed (0 pins over, worst 0.7483 ns at ss); record passed; own checks pass but insertion 4.102 ns at ss; views 28 of 28
   * - ``deciding_6``
     - ``bfda012``, empty build folder, fresh checkout
     - GDS and the whole sign-off in 2 h 9 min, then ``make views``
     - +0.413
     - 0
     - +0.074
     - 0
     - 0
     - SIGNOFF PASS, 29 checks passed; databases equal ``deciding_5``'s (MD5); own checks pass but insertion 4.102 ns at ss; views 28 of 28; release 1.0
   * - ``release_5``
     - ``bfda012``, final database of ``deciding_5``
     - ``signoff run --release``
     - +0.413
     - 0
     - +0.074
     - 0
     - 0
     - SIGNOFF PASS with the release bars, 29 checks passed
   * - ``lift_7``
     - global route of ``deciding_6`` (``bfda012``), trunk guides moved by ``flow/clock_guides.tcl`` of ``50fa501``
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - 111 trunk nets lifted, their wires on met3 and met4 but for pin access; insertion at ss 4.029 ns on its extraction where ``deciding_6``'s detailed route gives 4.170 ns (closure.rst section 15)
   * - ``tree_7``
     - stitched database of ``deciding_6``, eleven trees up to ``50fa501``
     - tree stage, placement estimates
     - -
     - -
     - -
     - -
     - -
     - insertion at ss from 3.904 ns (``deciding_6``'s tree) to 3.487 ns (``50fa501``); closure.rst Table 15
   * - ``deciding_7``
     - ``c7e1578``, empty build folder, fresh checkout
     - stopped in the first eco round (DRT-0218) after 46 min
     - -
     - -
     - -
     - 0
     - 0
     - detailed route: insertion at ss 3.590 ns (4.170 ns in ``deciding_6``), SRAM offset -1.049 / -0.599 / -0.395 ns, core skew 0.456 ns; two lifted trunk nets cut off from their pins, fixed in ``00916fc``
   * - ``ndr_7``
     - shift-repaired database of ``deciding_7``, a double-width rule on the port buffer's net
     - detailed route
     - -
     - -
     - -
     - -
     - 0
     - insertion at ss 3.629 ns, not taken
   * - ``deciding_8``
     - ``00916fc``, empty build folder, fresh checkout
     - stopped after the detailed route
     - -
     - -
     - -
     - 0
     - 0
     - SRAM roots' nets back on met1 and met2 through whole pin boxes kept low; insertion at ss 3.768 ns, SRAM offset -0.800 ns; fixed in ``607783f``
   * - ``deciding_9``
     - ``607783f``, empty build folder, fresh checkout
     - GDS and the whole sign-off in 1 h 33 min
     - +0.410
     - 0
     - +0.096
     - 0
     - 0
     - SIGNOFF FAIL, 27 checks passed: 6 slew pins over at ss (4 on the clock trunk, worst 0.8648 ns), record off on cell area, excepted endpoints and power; insertion at ss 3.569 ns (3.399 ns without the derate); flow returned to ``bfda012``'s in ``1c07180`` (closure.rst section 16)
   * - ``tree_10``
     - ``9a5f944`` to ``2ef184b``
     - tree stage, 25 trials on ``deciding_9``'s stitched database, placement estimates at ss
     - -
     - -
     - -
     - -
     - -
     - closure.rst Table 18; best taken 3.308 ns insertion at ss (``2ef184b``)
   * - ``eco_6a``
     - ``c3700bc`` (eco and settings on ``bfda012``)
     - eco rounds, finish and GDS on ``deciding_6``'s detailed route; sign-off electrical only
     - -
     - -
     - -
     - -
     - -
     - electrical FAIL: 3 slew pins at ss, worst ``place20519/A`` 0.8357 ns on a second-round repeater net, 705 um on met1
   * - ``eco_6b``
     - ``95cf5dd`` (eco, clock_guides and settings on ``bfda012``)
     - as ``eco_6a``
     - -
     - -
     - -
     - -
     - -
     - electrical PASS, worst slew 0.6751 ns at ss (``u_bb3.u_sram/addr1[3]``); 174 and 30 long nets lifted to met3 and met4
   * - ``deciding_10``
     - ``f928308``, empty build folder, fresh checkout
     - stopped in the first eco round
     - -
     - -
     - -
     - 0
     - 0
     - detailed route: insertion at ss 3.679 ns, core skew 0.703 ns, SRAM offset -1.156 ns; port buffer's net on met2 in the crowded middle gap (740 um)
   * - ``closure_11``
     - ``001b836``, stages from ``deciding_10``'s detailed route
     - sign-off
     - +0.376
     - 0
     - +0.097
     - 0
     - 0
     - own checks passed (insertion 3.351 / 1.907 / 1.247 ns, core skew 0.320 ns at ss); sign-off FAIL on electrical only, 3 slew pins at ss, worst ``place20519/A`` 0.7971 ns; database lost with its machine
   * - ``deciding_12``
     - ``07a4689``, empty build folder, fresh checkout
     - sign-off
     - -
     - -
     - -
     - 0
     - 0
     - SIGNOFF FAIL: two eco repeaters with undriven inputs (structure, equiv, rtl), 2 slew pins at ss (``u_lb1.u_sram/din0[25]`` 0.9237 ns); slack, clocks and lvs passed, drc had not ended when this row was written; repeater step taken back at the head
   * - ``deciding_13``
     - ``dbd205e``, empty build folder, fresh checkout
     - sign-off
     - +0.376
     - 0
     - +0.097
     - 0
     - 0
     - cell area 635,240 um2, power 103.03 mW (estimate); own checks passed (insertion 3.351 / 1.907 / 1.246 ns, core skew 0.321 ns, SRAM offset -0.972 ns at ss); worst slew pin at ss ``u_lb1.u_sram/addr1[4]`` 0.651 ns; SIGNOFF FAIL on ``record`` alone (power 103.03 against the recorded 110.06 mW, excepted endpoints 801 against 803); 1 h 26 min
   * - ``record_13``
     - ``dbd205e``, on ``deciding_13``'s database
     - sign-off ``--record``
     - +0.376
     - 0
     - +0.097
     - 0
     - 0
     - SIGNOFF PASS, 28 groups; ``runs/signoff.csv`` written from it
   * - ``release_13``
     - ``5f08d84``, on ``deciding_13``'s database
     - sign-off ``--release``
     - +0.376
     - 0
     - +0.097
     - 0
     - 0
     - SIGNOFF PASS with the release bars, 29 groups, ``record`` among them; ``make test-views-check`` on ``deciding_13``'s views failed the check on each of its 7 planted faults
   * - ``deciding_14``
     - ``5f08d84``, empty build folder, fresh checkout
     - sign-off
     - +0.376
     - 0
     - +0.097
     - 0
     - 0
     - SIGNOFF PASS, 29 groups; every own check passed (insertion 3.351 / 1.907 / 1.246 ns); final database equal to ``deciding_13``'s by MD5; release 1.1; 1 h 38 min
   * - ``release_14``
     - ``5f08d84``, on ``deciding_14``'s database
     - sign-off ``--release``
     - +0.376
     - 0
     - +0.097
     - 0
     - 0
     - SIGNOFF PASS with the release bars, 29 groups; views 28 of 28 and their fault test passed on the same database

   * - ``rebuild_1_0``
     - ``bfda012``, empty build folder
     - sign-off ``--only timing``
     - +0.371
     - 0
     - +0.074
     - -
     - -
     - release 1.0 built again to compare its endpoints with release 1.1's: 57,132 timed and 803 excepted, as recorded for 1.0; one antenna diode on a ``rst_core_n`` net makes the difference (``release_1_1_endpoints.rst``)
   * - ``stream_14``
     - ``b3e9557``, on ``deciding_14``'s DEF
     - GDS
     - -
     - -
     - -
     - -
     - -
     - GDS stage without timestamps: two streams of one DEF byte-equal; against ``deciding_14``'s GDS only date words differ (``release_1_1_gds.rst``)
   * - ``error_clear_1``
     - working tree of ``04ba307``, on ``deciding_14``'s database
     - ECO repair
     - -
     - -
     - -
     - -
     - 0
     - ERROR_COUNT clear change; new paths at +3.611 ns setup and +0.232 ns hold, but stopped on 11 pins over the slew margin behind nor4_1 decode cells (1.274 ns at ss)
   * - ``error_clear_2``
     - working tree of ``04ba307``, on ``deciding_14``'s database
     - ECO GDS
     - +0.295
     - 0
     - +0.142
     - -
     - 0
     - larger decode cells; the new AND4 strobe on the buffered ``apb_penable`` cost ``apb_prdata[19]`` 0.124 ns of setup slack
   * - ``error_clear_3``
     - working tree of ``13a82e4``, on ``deciding_14``'s database
     - sign-off of the change, bench groups left out
     - +0.374
     - 0
     - +0.097
     - -
     - 0
     - write strobe taken from the register file; 27 cells added, 0 removed or moved, 129 nets routed again; every group run passed but goals and record; own checks passed; views 28 of 28, LEF equal to release 1.1's
   * - ``record_error_clear``
     - ``e59d87c``, on ``error_clear_3``'s database
     - sign-off ``--record`` of the change
     - +0.374
     - 0
     - +0.097
     - -
     - 0
     - SIGNOFF PASS, 30 groups; wrote the change's rows of ``signoff.csv``
   * - ``deciding_15``, ``deciding_16``
     - ``acd19cc``, ``e59d87c``
     - placement, detailed route
     - -
     - -
     - -
     - -
     - -
     - stopped by hand: the first lacked the GDS stage without timestamps and the final bench patch, and the second the change's rows of ``signoff.csv``
   * - ``deciding_17``
     - ``b8d80f4``, empty build folder, fresh checkout
     - sign-off of release 1.1 and of the change
     - +0.374
     - 0
     - +0.097
     - 0
     - 0
     - SIGNOFF PASS on both configurations (29 and 30 groups); own checks passed on both databases; release 1.1's database equal to ``deciding_14``'s and the change's to ``error_clear_3``'s by MD5; release 1.2; 1 h 51 min
   * - ``release_17``
     - ``b8d80f4``, on ``deciding_17``'s database
     - sign-off ``--release`` of the change
     - +0.374
     - 0
     - +0.097
     - 0
     - 0
     - SIGNOFF PASS with the release bars, 30 groups; views 28 of 28 for release 1.1 and for the change, the change's LEF equal to 1.1's, and the views fault test passed on the change's views
   * - ``spare_1``
     - working tree between ``39fad2b`` and ``7c26562``
     - sign-off of the first base with spare cells
     - +0.474
     - 0
     - +0.090
     - 0
     - 0
     - 651,257 um2 with 12,881 um2 of spares; stopped at place (spare flop clocks in the flow's check), at stitch (spares without supplies) and at global route (ODB-0373); structure, equiv and rtl passed on the stitched netlist; sign-off failed on 3 slew pins (0.7567 ns, a trunk routed on met1 after antenna repair) and on ``clk_mem`` port skew (0.617 ns)
   * - ``deciding_18``
     - ``7c26562``, empty build folder, fresh checkout
     - global route
     - -
     - -
     - -
     - -
     - -
     - stopped by hand once the causes of ``spare_1``'s two clock misses were known
   * - ``deciding_19``
     - ``e722da9``, empty build folder, fresh checkout
     - sign-off of the release 1.3 build
     - +0.474
     - 0
     - +0.128
     - 0
     - 0
     - 651,053 um2; every check but ``record`` passed (figures recorded for release 1.1); own checks passed; views 28 of 28 with the LEF equal to release 1.2's; 1 h 51 min
   * - ``record_19``
     - ``e722da9``, on ``deciding_19``'s database
     - sign-off ``--record``
     - +0.474
     - 0
     - +0.128
     - 0
     - 0
     - SIGNOFF PASS, 28 groups; its ``signoff.csv`` is commit ``91f6dbd``
   * - ``release_19``
     - ``91f6dbd``, on ``deciding_19``'s database
     - sign-off ``--release``
     - +0.474
     - 0
     - +0.128
     - 0
     - 0
     - SIGNOFF PASS with the release bars, 29 groups, ``record`` passing on the renewed figures
   * - ``deciding_20``
     - ``91f6dbd``, empty build folder, fresh checkout
     - ended in the first eco round when its session ended
     - -
     - -
     - -
     - -
     - -
     - no verdict; ``groute.odb`` and ``droute.odb`` equal by MD5 to ``deciding_19``'s
   * - ``deciding_21``
     - ``041aa9f``, empty build folder, fresh checkout
     - sign-off of release 1.3
     - +0.474
     - 0
     - +0.128
     - 0
     - 0
     - SIGNOFF PASS, 29 groups; own checks passed; ``final.odb`` equal by MD5 to ``deciding_19``'s; views 28 of 28, fault test 8 of 8; 1 h 30 min
   * - ``release_21``
     - ``041aa9f``, on ``deciding_21``'s database
     - sign-off ``--release``
     - +0.474
     - 0
     - +0.128
     - 0
     - 0
     - SIGNOFF PASS with the release bars, 29 groups
   * - ``function_22``
     - ``b960b21``
     - sign-off ``--only lock,design,coverage,mutants``
     - -
     - -
     - -
     - -
     - -
     - passed; coverage 98.8% and 98.6%, mutants 29 of 30 and 16 of 20 (mutant 93 survived, caught on ``44e1b8f``)
   * - ``deciding_22``
     - ``b960b21``, empty build folder, fresh checkout
     - first eco round, whose detailed route did not converge, on ``b960b21`` and resumed on ``02d090e``
     - +0.275
     - 0
     - +0.039
     - 0
     - 0 after detailed route; 4,088 in the eco round, 2,207 after the fix of ``02d090e``
     - 51,579 cells; figures from the extraction after detailed route; no verdict
   * - ``eco_room``
     - ``75790fd`` (``7359400`` first), on ``deciding_22``'s ``droute.odb``
     - first eco round, room-aware lift, other wires kept
     - -
     - -
     - -
     - -
     - 1,398, stalled from the fifth iteration
     - trial
   * - ``eco_e1``
     - ``75790fd`` with no signal guide lifted (not committed)
     - first eco round, other wires kept
     - -
     - -
     - -
     - -
     - 1,295, stalled from the fifth iteration
     - trial; lifting is not the cause
   * - ``eco_e2``
     - ``75790fd`` with every wire removed (not committed)
     - first eco round, block routed from its guides
     - -
     - -
     - -
     - -
     - 0, and 0 after the first antenna repair
     - trial, stopped in the second antenna repair; became ``59356cc``
   * - ``deciding_23``
     - ``7359400``, empty build folder, fresh checkout; resumed on ``59356cc`` from the eco rounds
     - sign-off
     - +0.264
     - 0
     - +0.111
     - 0
     - 0 after each eco round
     - 51,579 cells; groute.odb and droute.odb equal to deciding_22's; SIGNOFF FAIL (26 groups pass): crossings (stale name, mended in ``6c7e011``), one SRAM output over its capacitance limit, record (figures of release 1.3)
   * - ``eco_e4``
     - ``cfa8c7a`` at eight threads (not committed), on ``deciding_23``'s ``eco_1.odb``
     - second eco round, ``dout1`` pins over a limit buffered
     - -
     - -
     - -
     - -
     - 0, and 0 after antenna repair
     - trial; ``u_ob1.u_sram/dout1[6]`` drives 0.01 pF through a ``buf_4``, no slew or capacitance miss at ss
   * - ``deciding_24``
     - ``1c1d54a``, empty build folder, fresh checkout
     - stopped in global route
     - -
     - -
     - -
     - -
     - -
     - stopped for the image load at the ``ENABLE`` write (``b262a35``)
   * - ``ci36``
     - ``2a0d716``, clean clone, empty HOME
     - ``.ci/run``
     - -
     - -
     - -
     - -
     - -
     - passed in 1,762 s beside ``deciding_25``'s eco rounds; coverage 98.8% and 98.6%, mutants 29 of 30 and 17 of 20
   * - ``deciding_25``
     - ``b262a35``, empty build folder, fresh checkout, to detailed route; ``5e1c231`` to GDS; ``1f7fce5`` for checks, views and sign-off
     - sign-off ``--record``
     - +0.425
     - 0
     - +0.148
     - 0
     - 0 after detailed route and each eco round
     - figures from the flow's report on the final database; one slew miss (``u_bb3.u_sram/addr0[4]``, 0.75 ns at ss); own checks and views passed; SIGNOFF FAIL: 27 groups passed, electrical failed on that pin (0.7541 ns at ss)
   * - ``deciding_26``
     - ``b4e40ef``, fresh checkout, build folder copied from ``deciding_25`` (synthesis to detailed route kept)
     - sign-off ``--record``
     - +0.429
     - 0
     - +0.150
     - 0
     - 0 after each eco round; sign-off drc clean
     - 51,374 synthesized cells, 653,572 um2 of cells; 204 SRAM input repeaters in the first eco round; worst slew 0.5501 ns at ss; own checks and views passed; SIGNOFF PASS (28 groups), figures recorded in ``13feac5``
   * - ``deciding_27``
     - ``7045b34``, fresh checkout, build folder copied from ``deciding_25``
     - GDS (``make eco``, then ``make gds``)
     - -
     - -
     - -
     - -
     - 0 after the first eco round
     - rebuild check: ``eco_1.odb`` equal by MD5 to ``deciding_26``'s; ``eco.odb``, ``final.odb`` and ``final.gds`` equal by MD5 to ``deciding_26``'s as well
   * - ``antenna_probe``
     - ``d99444e``, empty build folder: synthesis to ``shift_repair`` in the project's checkout, global and detailed routing in a clone
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - ``check_antennas``: no violation; GDS antenna check of ``droute.odb``: 11 groups over the rule (worst ``net24023``, 7,342 against 5,582 on met4); 46 nets over with the diode cell's gate area removed; stopped in the first eco round, whose script changed
   * - ``deciding_28``
     - ``dae7ab5``, fresh checkout, build folder copied from ``antenna_probe`` (synthesis to detailed route kept)
     - GDS; sign-off stopped after 11 groups
     - +0.424
     - 0
     - +0.148
     - 0
     - 0 after each eco round
     - eco rounds with the diode's gate area removed: 2,665 diodes to 4,533, no antenna violation left, GDS antenna check passed; slew at ss over 0.75 ns on ``u_lb1.u_sram/din0[23]`` (0.97), ``[31]`` (0.90) and ``[21]`` (0.81), 66, 66 and 55 diodes; ``electrical`` failed, 10 groups passed before the stop
   * - ``deciding_29``
     - ``93b5a41``, fresh checkout, build folder copied from ``antenna_probe``
     - sign-off ``--record``
     - +0.424
     - 0
     - +0.150
     - 0
     - 0 after each eco round; sign-off drc clean
     - 654,077 um2 of cells; 204 SRAM input repeaters, 141 facing their pin; 2,665 diodes to 3,492, no antenna violation left; GDS antenna check passed; worst slew 0.5868 ns at ss; own checks and views passed; SIGNOFF PASS (28 groups)

Records: ``num_decoders.rst``, ``bench.rst``, ``mutants.rst``,
``placement.rst``, ``clock_tree.rst``, ``crossings.rst``, ``routed.rst``,
``rc_correlation.rst``, ``closure.rst``, ``views.rst``,
``release_1_1_endpoints.rst``, ``release_1_1_gds.rst``,
``error_clear.rst``, ``error_clear_crossing.rst``, ``spare_cells.rst``,
``release_1_3.rst``, ``rtl_repairs.rst``, ``antenna.rst``.
