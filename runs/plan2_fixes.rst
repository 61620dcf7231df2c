Rebuild after the port defects
==============================

Three RTL defects found at the ports were mended, and every level is laid out again from synthesis on a new machine, on which no earlier database was left. Each level's stages now run on a thread count fixed in the Makefile (bank 6, crossbar 8, top 6).

RTL changes
-----------

- Response switch: the round robin stops at the first waiting head, which keeps the port's credits until it can leave (commit 3f3ef67). Test ``test=credit_starvation`` (port 1's stop returns one credit 24 cycles after each flit, with six lookups always queued): before the mend the *evicted* answer left after 1,463 cycles (bound 134), after it after 35.
- Bank: a miss with every way of the bank disabled is answered *disabled* with every sharer bit set. Test ``test=all_ways_disabled``: before, 13 errors, the first ``READ_UNIQUE ... (bank 1 set 30) src 3: miss 000000, expected disabled``; after, it passes.
- Failover: an *uncorrectable* failover still repairs the primary from the mirror, or writes back the word that the primary lookup corrected. Test ``test=uncorrectable_repair``: before, 32 errors, the first ``LOOKUP ... answered in 18 cycles, limit 10`` and ``ERROR_COUNT 010200, expected 010100``; after, it passes.
- Failover allocation: with every enabled way uncorrectable in the mirror copy alone, the allocation is answered *retry* and the primary is still repaired (commit 7c7ff53). Test ``test=no_mirror_victim`` (every bank, READ_UNIQUE and READ_SHARED): before, it fails at bank 0 set 90 with ``miss 000000, expected retry (no enabled way of bank 0 set 90 readable in the mirror copy)``; after, it passes, and the request sent again is answered in 10 cycles.

The write-back needs no new port: the primary lookup that fails over keeps its corrected word in its own write buffer entry and reports it with ``res_write_valid`` beside ``res_failover``, and the write-ordering table remembers it for the entry and schedules a primary-only write when the failover result carries no word of its own. With the new response switch, random seeds 2 and 3 first failed in the scoreboard (a VICTIM_DONE held in one port's queue reached its bank after requests sent later on another port, and the model had freed the line); the scoreboard now tries such an answer against that order too, and every bench run passes.

Crossbar, response switch only (xbar-rsp-place-1, -cts-1, -grt-1, -route-1)
----------------------------------------------------------------------------

The crossbar was built on the RTL of commit 7d0168a (the response switch changed, the write-ordering table not yet), with the bank's pins from a placement of the same RTL (``make xbar-cts``, ``make sf_xbar.do-5_1_grt``, ``make xbar-route``, 8 threads). It is a trial of the placement and route settings of xbar-relay-place-12 on this machine, since the table's change to come makes a new run necessary.

=================================== ================ ================ ================
Figure (``make report MODE=func``)  placed           after the tree   global route
=================================== ================ ================ ================
setup at SS                         +0.8 ps          +5.5 ps          +1.9 ps
hold at FF                          +9.8 ps          +10.4 ps         +10.4 ps
utilization                         39.2%            43.3%            44.1%
=================================== ================ ================ ================

The flow's own placed figure reads -14.7 ps, since it times scan enable free and the ports from the clock's edge. The tree step added 359 hold buffers. The flow's global route after the tree converged to no overflow in its 10th extra iteration (M2 59.3%, M3 46.8%, M4 55.9%, M5 25.4%, M6 43.1%), and its repair and incremental route passed; the stage took 39 minutes.

The detailed route went 45,989, 22,987 and 21,991 markers after its first three passes (37, 57 and 50 minutes, 22.5 GB peak), against 51,058, 27,997 and 26,748 for xbar-relay-route-12. After the third pass the markers were spread over M2 (7,458: 3,870 end-of-line keep-outs, 1,943 shorts), M3 (5,854), M4 (5,136), M5 (1,537) and the vias (1,570). It was stopped in its fourth pass to give the bank's route the machine, so whether the band routes in detail is still not known.

.. image:: img/sf_xbar_rsp_place1.png

The picture is xbar-rsp-place-1 (``make image LEVEL=sf_xbar STAGE=3_place``, LVT cells green, SLVT red).

Bank (bank-v4-place-1, -cts-1, -grt-2, -route-1)
-------------------------------------------------

The bank was built from synthesis on the merged RTL (commit ef38a6a) with ``make bank-finish`` at 6 threads.

=================================== ================ ================ ================
Figure (``make report MODE=func``)  placed           after the tree   global route
=================================== ================ ================ ================
setup at SS                         -105.4 ps        +22.3 ps         +23.1 ps
hold at FF                          +15.5 ps         +15.5 ps         +11.4 ps
SLVT share of the cells             \-               14.4%            14.6%
utilization                         52.4%            53.8%            54.1%
=================================== ================ ================ ================

The first global route (bank-v4-grt-1) ended at 24 overflow, one M2 and one M4 track in each of 12 routing cells of one column at x 87.8 um, y 5 to 33 um: the logic band's cut east of the east channel, which had overflowed by 53 before M4 was derated to 0.15. The router's own hint was a tenth, and M4 was 36% used elsewhere, so M4 is now derated by a tenth, and the route (bank-v4-grt-2) has no overflow (M2 35.3%, M3 41.9%, M4 36.4%, M5 23.4%). The detailed route (bank-v4-route-1, 6 threads, 1 h 13 min, 11.8 GB) read 15,354, 5,661, 5,483 and 1,052 markers after its first four passes and ended with none. The flow's final report on the extracted wires reads -36.8 ps of setup (TNS -977 ps), worst from ``g_way[4].u_way.read_bad`` to ``u_match.match_entry[53]``; the earlier RTL's route read -55.8 ps before its ECO rounds (bank-v3-route-1). The ECO rounds and sign-off have not been run on it.

.. image:: img/sf_bank_v4_route.png

The picture is bank-v4-route-1 (``make image LEVEL=sf_bank STAGE=6_final``, SRAMs blue, LVT cells green, SLVT red, routing grey).

Crossbar on the mended RTL, spread placement (xbar-dense-place-1, xbar-dense-grt-1)
------------------------------------------------------------------------------------

The crossbar was built from synthesis on the RTL of commit f9d3da2 (the write-ordering table's write-back included) at 10 threads (``make xbar-route``). Ahead of it, the global routes of xbar-rsp-grt-1 were drawn per layer from the flow's guide file (``scripts/guide_usage.py``, one track for every routing cell that a net's guide covers, against the layer's tracks in a 0.57 um cell):

.. image:: img/sf_xbar_rsp_guides.png

From the top: M2, M3, M4, M5 and M6, yellow where the guides ask for more than 90% of the tracks, red over 70%. The solid bars on M2 and M3 are the packed blocks of ``port_registers.tcl``, the bank link registers beside their pins and the grant and switch blocks at 60% of their cells' width free, and the columns on M4 to M6 lead to the bank pin groups at x 40 to 60 um and 230 to 260 um. Over the whole band 18.5% of the M2 cells and 10.1% of the M3 cells were above 90%. This run therefore placed at a density of 0.44 in place of 0.50, a little above the band's 39% utilization, with the blocks at 1.2 times their cells' width free in place of 0.6:

.. image:: img/sf_xbar_dense_place.png

The picture is xbar-dense-place-1 (``make image LEVEL=sf_xbar STAGE=3_place``, LVT cells green, SLVT red). The blocks took 56, 57 and 87 rows, and the cells now fill the band's middle. Placed, the sign-off constraints read -0.5 ps of setup and +9.7 ps of hold (``make report LEVEL=sf_xbar STAGE=3_place MODE=func``), against +0.8 ps and +9.8 ps for xbar-rsp-place-1.

The flow's global route after the tree did not converge. Its first route kept overflow through all 30 extra iterations, and the router then took the non-default rule off one clock net (``GRT-0273``, ``clknet_0_g_port[0].g_cfg.u_queue.g_slot[0].slot_clk``) and began another 30, which ended the same way, and a third round on the next clock net. xbar-rsp-grt-1 had converged in its 10th extra iteration. The run was stopped after 45 minutes of the route stage, before the router wrote a congestion report, so the overflow's place was not read. The middle of the band, which the placement at 0.50 leaves sparse, is where the nets that cross the band pass, and filling it with cells took the capacity that the first route had used there. Both settings are back at 0.50 and 0.6, and the crossbar is built again with them (the xbar-wot runs).

Crossbar on the mended RTL at density 0.50 (xbar-wot-place-1, -cts-1, -grt-1)
-------------------------------------------------------------------------------

The crossbar was built again from synthesis on the RTL of commit 9ccb1e9 (the write-ordering table's write-back included), with placement density 0.50 and the blocks at 0.6 of their cells' width free, at 10 threads (``make xbar-route``).

=================================== ================ ================
Figure (``make report MODE=func``)  placed           after the tree
=================================== ================ ================
setup at SS                         -3.3 ps          -11.5 ps
setup TNS at SS                     -17.8 ps         -23.5 ps
hold at FF                          +9.7 ps          +10.4 ps
=================================== ================ ================

.. image:: img/sf_xbar_wot_place.png

The picture is xbar-wot-place-1 (``make image LEVEL=sf_xbar STAGE=3_place``, LVT cells green, SLVT red).

The flow's global route after the tree (xbar-wot-grt-1) did not converge. Its congestion reports after 5, 10, 20 and 30 extra iterations listed 48, 56, 43 and 33 routing cells over capacity, and after the 30th it stopped with GRT-0116 at 45 overflow (M2 6, M4 19, M5 5, M6 15; usage M2 61.8%, M3 52.1%, M4 60.6%, M5 29.2%, M6 45.4%), each cell over by one track. 29 of the 34 cells of the final report lie at x 40 to 50 um, beside the west banks' grant blocks, and 5 at x 240 to 250 um. The router disabled the non-default rule of nine clock nets on the way (GRT-0273) and suggested a derate of 13% in place of 15% on M4 to M6. The stage took 3 h 1 min (pin access 5 min). xbar-rsp-grt-1, on the RTL before the write-back change with the same settings, converged in its 10th extra iteration; the write-back change added the corrected-word flag per table entry and its scheduling. No detailed route was started.

Bank on the mended RTL through its ECO rounds (bank-v4-eco-1, bank-v4-fix-1, bank-v4-fix-2)
---------------------------------------------------------------------------------------------

bank-v4-route-1 (RTL of commit ef38a6a) went through ``make bank-eco`` at 4 threads in 1 h 54 min. The flavour swaps took the functional setup from -36.8 to -25.4 ps (828 swaps, 20.3% SLVT after the round), and the repair estimated +5.75 ps with 41 nets to route again. Two route sessions (58 and 46 minutes) left no marker. The flow's final report of the round then read -79.0 ps on one endpoint, the output ``mirror_out_data[48]``, where a 114 um net from ``place3498`` to ``place2287`` carried 110 ps of wire delay and 330 ps of slew; the repair's incremental global route had reported that it could not restore the routes of that buffer's two nets from their wires (GRT-0304, ``net3485`` and ``net548``). That cause was not followed further, since the RTL changed again (victim table packing, commit 6074b32) and the bank was rebuilt.

The last round (``make bank-fix``) stopped in its repair on RSZ-0074, a net whose global route, restored from its wires, missed a pin (``g_way[0].u_way.ram_data[41]``, bank-v4-fix-1). ``scripts/eco.tcl`` now leaves such a net and its wires alone and runs the repair again (commit 1065b5f); with that, the round held 5 nets, completed in 28 minutes, routed no net again, and the flow's final report read the same -79.0 ps on ``mirror_out_data[48]`` (bank-v4-fix-2). Neither database was signed off.

Bank with the packed victim table (bank-v5-route-1, bank-v5-eco-1, bank-v5-fix-1, bank-v5-signoff-1)
-----------------------------------------------------------------------------------------------------

The bank was built from synthesis on the RTL of commit 6074b32 (victim table entries as packed arrays) with ``make bank-finish`` at 6 threads (3 h 23 min), and then through ``make bank-eco`` (50 min) and ``make bank-fix`` (21 min) at 6 threads, with the ECO scripts of commit ed330eb.

- Global route: no overflow (M2 34.9%, M3 42.1%, M4 35.8%, M5 21.7%).
- Detailed route (2 h 45 min, 11.8 GB): 14,485, 5,275 and 4,961 markers after the first three passes, 81 after the tenth and 5 after the seventeenth; from the 33rd pass to the last one short on M4 at (35.29, 46.70) um stayed. The flow's final report read -39.0 ps (TNS -1,287 ps), worst from the input ``cmd_entry[2]`` to way 4's SRAM write data through a channel feed buffer.
- First ECO round: 666 flavour swaps took the functional setup (scan enable held at 0) from -39.0 to -34.1 ps, the repair estimated -15.7 ps with 4 endpoints left and 35 nets to route again; the route sessions left no marker. No register was moved on its tree. 4,165 of 20,940 cells in SLVT (19.9%).
- Last round: 2 swaps, way 4's SRAM clocked one buffer later (its inputs -0.2 ps, its read paths +138.3 ps, hold +76.2 ps), estimated +17.0 ps; no register moved, no delay cell; 2 nets routed again, no marker.

The flow's final reports of both rounds read -35.0 ps, on a path from ``scan_en`` to a clock gate's SE pin, which the flow's constraints leave free at the functional period; sign-off's functional mode holds ``scan_en`` at 0 and its shift mode times it at 10 ns.

``signoff run signoff/sf_bank.toml -j 5`` on bank-v5-fix-1 (bank-v5-signoff-1, bench of commit 7c7ff53):

=================================== ============================================================================
Check                               Result
=================================== ============================================================================
setup at SS, functional             +16.7 ps (``mirror_out_data[11]`` output), +17.6 ps register and SRAM paths
hold at FF                          +6.1 ps (``u_buffer`` scan path)
port skew at SS, TT, FF             34.0, 36.9, 38.6 ps (at most 44.45)
clock slew at TT                    29.3 ps (at most 60)
worst slew, capacitance             309.6 ps (at most 320), 17.9 fF
IR drop, VDD and VSS                0.376%, 0.383% (at most 0.5%)
power, sustained workload at TT     57.4 mW
router markers, shorts, opens       0, 0, 0
DRC, LVS, equivalence               pass
SLVT share (``make check-slvt``)    19.90% (4,167 of 20,941)
bench, coverage, mutants            15 of 15; 100% lines and branches; 30 of 30 and 17 of 20
=================================== ============================================================================

The verdict is SIGNOFF FAIL, and it was expected: the bench and the RTL of commit 7c7ff53 answer *retry* to a failover allocation that finds no victim the mirror copy can read, which this netlist, synthesized before that change, does not. The gate-level runs of ``test=failover,uncorrectable_repair,no_mirror_victim`` fail on the synthesized and the final netlist, and the RTL check finds 476 of 2,786 registers whose next states differ, all through the one register that the RTL has and the netlist lacks (``match_no_victim``). The RTL check no longer finds the victim table's set bits misnamed, as it did on bank-v3-fix-3. The record check differs from the record of bank-v3-fix-3 (timed endpoints, wire length, exceptions). The bank is built again on the RTL of commit 7c7ff53 (bank-v6).

.. image:: img/sf_bank_v5_fix.png

The picture is bank-v5-fix-1 (``make image LEVEL=sf_bank_fix STAGE=6_final``, SRAMs blue, LVT cells green, SLVT red, routing grey).

Bank on the present RTL (bank-v6-grt-1, bank-v6-grt-2, stopped)
-----------------------------------------------------------------

The bank was built from synthesis on the RTL of commit 7c7ff53 (the failover retry) with ``make bank-finish`` at 6 threads. Placement and the tree took 24 minutes; after the tree the sign-off constraints read +28.7 ps of setup and +12.1 ps of hold on placement parasitics (``make report LEVEL=sf_bank STAGE=4_cts MODE=func``), against +23.7 and +15.3 ps for bank-v5.

- bank-v6-grt-1, M4 derated by a tenth: 96 routing cells over capacity after 5 extra iterations, 53 of them at x 85 to 90 um, the logic band's cut east of the east channel, and 1 left after 25; the route converged after 28. Its repair then found 1,155 endpoints under the 30 ps setup margin of the flow's constraints (bank-v5: 409) and 382 under the hold margin (bank-v5: 188), and the incremental global route after it ran 50 minutes without a result (bank-v5: 10 seconds), so the run was stopped.
- bank-v6-grt-2, M4 derated by 0.05 (commit 2532247): 27 cells over capacity after 5 extra iterations, 6 after 10, 1 after 15, and no overflow at the end (M2 34.0%, M3 41.0%, M4 35.0%, M5 24.9%). The repair found 1,603 endpoints under the setup margin, the worst at ``scan_out`` at -20.5 ps, and worked on them for 55 minutes; the hold repair then found 476 endpoints, and during it the incremental route reported GRT-0232 (routing congestion too high) with 17 routing cells over capacity by one track at x 65 to 70 um, y 0 to 35 um, and went on maze routing for another 20 minutes. The run was stopped there, 1 h 47 min into the stage.

The cause of the difference from bank-v5, whose placement of the RTL without the retry repaired in under 4 minutes, was not found in that session (it is given in the next section); the flow's constraints time ``scan_en`` and ``scan_out`` at the functional period, and the repair spent its time on paths that end at ``scan_out``. No detailed route was started, so the bank on the present RTL has no layout.

.. image:: img/sf_bank_v6_cts.png

The picture is bank-v6 after its tree (``make image LEVEL=sf_bank STAGE=4_cts``, SRAMs blue, LVT cells green, SLVT red).

The bank's tree and the repair after global routing (bank-v8)
-------------------------------------------------------------

``make grt-probe LEVEL=sf_bank`` (``scripts/grt_probe.tcl``) routes a level's tree database globally with the route stage's settings and without its repair, and times it under the flow's constraints (scan enable free) on placement parasitics and on the global routes. Its runs, in the builds named:

=================== ================================================= ================== ==================
Run                 Tree database                                      Placement (ps)     Global routes (ps)
=================== ================================================= ================== ==================
bank-v6-probe       bank-v6                                            +24.8 / +9.9       -106.1 / -114.7
bank-v5-probe       bank-v5, M4 derated by 0.05 (its run: a tenth)     +30.1 / +10.0      -47.6 / -66.8
bank-v7-probe       bank-v6's placement, SRAM clock fed at the mouth   +29.8 / +9.9       -24.1 / -42.1
bank-v8-probe       from synthesis at 12 threads, the same tree hook   +29.8 / +9.9       -24.1 / -42.1
bank-v8b-probe      bank-v8 with a buffer distance of 40 um            +29.6 / +10.0      -13.1 / -33.0
=================== ================================================= ================== ==================

Figures are setup at SS / hold at FF. In bank-v6-probe the worst hold path ends at the scan input of ``g_port[2].u_slots.slot_open``, whose leaf buffer ``clkbuf_leaf_7_clk_regs`` reads 193.7 ps after the register tree's first-level buffer ``clkbuf_1_1_0_clk_regs`` (wire and cell, FF). That net drove 11 leaf buffers across the band and the east block, and also the clock chains of ways 3 and 8, which the tree hook had hung one level up because they came out late, each through a buffer beside its clock pin, 76 and 119 um up the channel at x 84 um. Ways 0 and 5 hung two levels up, on ``clknet_0_clk_regs``, whose global route grew from 20 boxes in bank-v5 to 51 and reached the north edge. The hold and setup misses of the repair after global routing in bank-v6-grt-2 came from these delays; bank-v5's placement, with one chain hung on an upper net, read -23.2 ps of setup and -15.6 ps of hold in its own run. The same net had given a leaf buffer 193 ps of slew in bank-v3 (run record "Bank partition: floorplan of the second plan on the first-pass netlist", section Closure with the mirror link's 40 fF load).

Commit 5a5ba77 therefore feeds an SRAM clock pin more than 20 um above the lowest SRAM's edge through a second buffer 1 um inside its channel's mouth, which drives the wire up the channel, so that the tree nets stay in the band (bank-v7-probe), and sets the tree builder's distance between buffers to 40 um (bank-v8b-probe). The slowest arc left on the global routes is ``clkbuf_1_1__f_clk_regs`` to ``clkbuf_leaf_8_clk_regs``, 97.3 ps, a first-level net of 12 loads over the east block. The bank's stages and ECO rounds run on 12 threads from this commit; bank-v7 and bank-v8 gave the same figures at 6 and 12 threads up to their trees.

bank-v8 is ``make bank-finish`` at 12 threads on the RTL of commit 7c7ff53 and the flow of commit 5a5ba77, built from synthesis. After its tree the flow read +29.7 ps of setup and +10.0 ps of hold (flow constraints). Global route (stage 20 min): converged after 15 extra iterations, no overflow (M2 34.6%, M3 41.9%, M4 34.4%, M5 23.7%); the repair found 482 setup endpoints under the 30 ps margin, the worst at -12.6 ps, and left +20.1 ps, and 128 hold endpoints, the worst at -32.9 ps, and left +10.0 ps; after the second hold repair +20.0 / +10.0 ps (bank-v8-grt-1).

Detailed route (bank-v8-route-1): 1 h 32 min at 12 threads, 13.6 GB; 15,718, 6,216 and 5,822 router markers after the first three passes, 107 after the seventh, 13 after the fifteenth and none after the seventeenth. Fill, merge and the final report followed (the whole ``make bank-finish`` 2 h 12 min). The flow's final report reads -49.5 ps of setup (TNS -1,985.7 ps, 185 endpoints), the worst from the input ``cmd_send_entry[2]`` to ``u_update.mirror_out_data[55]``, and +2.8 ps of hold; these are the flow's constraints, which leave scan enable free. The bank's ECO rounds (``make bank-eco``, ``make bank-fix``) and its sign-off had not ended when this record was written, so the bank on the present RTL has a routed layout but no sign-off yet.

.. image:: img/sf_bank_v8_route.png

The picture is bank-v8-route-1 (``make image LEVEL=sf_bank STAGE=6_final``, SRAMs blue, LVT cells and fill green, SLVT red, routing grey).

The bank's ECO rounds on bank-v8 (bank-v8-eco-1, -fix-1, -eco-2, -eco-3)
-------------------------------------------------------------------------

All four runs start from bank-v8-route-1 at 12 threads. Figures are setup at SS and hold at FF; "flow" means the flow's final report under its own constraints (scan enable free), "sign-off" means ``signoff run signoff/sf_bank.toml``.

bank-v8-eco-1 is ``make bank-eco`` with the first round's settings of commit 52c413b (1 h 19 min). It read -49.2 ps on the extracted wires, made 777 flavour swaps for setup in nine rounds (2,987 to 3,765 SLVT cells, 17.86%), and read -18.0 ps after them. The slew repair then buffered three nets (six buffers), the setup repair resized 57 cells and added five buffers, and the hold repair added seven, for +6.4 ps of setup and +6.0 ps of hold with the 104 changed nets timed on their global routes. One route session took the markers from 1,377 after its first pass to none after its eleventh. The flow's final report then read -71.5 ps (TNS -1,426 ps) and no hold miss. The worst path runs from the input ``cmd_kind[0]`` to ``wd_in[25]`` of way 9's SRAM through ``net3464``, which the placement's repair drives from one BUFx10 (``place3477``) to 27 loads along the band's south edge, from x 49 to 136 um. The round resized one of its loads (``_23667_``, AND3x1 to AND3x2), so the net was routed again:

================ ============================== ================ ====================== ===================
Database         Wire on M2 / M3 / M4 / M5 (um) Net load (fF)    Slew at ``_23667_/A``  Wire delay to it
================ ============================== ================ ====================== ===================
bank-v8-route-1  16.3 / 18.4 / 73.2 / 28.0      45.3             292.4 ps               97.0 ps
bank-v8-eco-1    28.8 / 28.7 / 63.7 / 32.1      49.0             411.5 ps               136.9 ps
================ ============================== ================ ====================== ===================

Wire lengths are summed from the DEF's routed segments, and the rest is read at SS with the flow's SPEF, in OpenROAD sessions on the two databases whose scripts are not kept. The placement estimate gave the same net 22.6 fF of wire (bank-v8 ``3_place``), against 31 to 36 fF once routed (45.3 fF less its pins' 9.2 to 14.8 fF), and the placement holds 187 nets of ten pins or more over 60 um of half-perimeter.

bank-v8-fix-1 is ``make bank-fix`` on bank-v8-eco-1 (36 min): it read -78.2 ps under the sign-off constraints at its start, made 67 flavour swaps, moved six write-buffer registers to a nearer leaf (``eco_sinks.tcl``), clocked eight SRAMs one buffer later (ways 0, 2, 3, 4, 5, 7, 8 and 9; way 9's inputs read -78.2 ps), put six delay cells in front of hold misses, and routed 36 nets again (18.17% SLVT). The whole sign-off run on it (``signoff run signoff/sf_bank.toml -j 8``) ends SIGNOFF FAIL on slack, electrical, clocks, record and rtl; rtl fails only because the pending row for the RTL check found nothing failing, so the netlist now matches the present RTL, and bench, gatesim, coverage, mutants, equiv, routing, drc, lvs, ir and power pass. Its failures:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 18 pins over; worst _23650_/A 0.4139 ns (at most 0.32), _23634_/A 0.4136 ns (at most 0.32)
           fail slew/func/FF: 31 pins over; worst _23650_/A 0.4304 ns (at most 0.32), _23634_/A 0.4301 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.050693 ns (at least 0), cmd_kind[0] to g_way[9].u_way.u_sram.u_ram/wd_in[25]; 37 of 6295 endpoints miss, by 0.6259 ns in all
           fail hold/func/FF: -0.006267 ns (at least 0), u_buffer.g_entry[1].entry_word[30]$_DFF_P_/QN to u_buffer.g_entry[1].entry_word[6]$_DFF_P_/SI; 3 of 6295 endpoints miss, by 0.009084 ns in all
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 92.308 ps (at most 60), u_buffer.g_entry[1].entry_word[6]$_DFF_P_/CLK; 4 of 2764 pins over
   FAIL  record       14 of 17 items passed
           fail setup_slack_ns: -0.050693, recorded as 0.004622 (within 0.0178)

The slew misses are ``net3464``'s far loads; the hold misses start at a register that ``eco_sinks.tcl`` moved to a nearer leaf in the same round.

bank-v8-eco-2 is ``make bank-eco`` with flavour swaps alone for setup (commit 8ed97ff, 27 min). The swaps were the same 777; the slew repair buffered the same three nets, and its buffer on ``net3478`` (29 loads, x 49 to 137 um, 324.9 ps of slew at its far loads in bank-v8-route-1) stood 4.8 ps of wire from the net's driver and took all of its loads. That net's new route had 50.5, 45.3, 37.0 and 6.4 um on M2 to M5, where the net's first route had 10.1, 21.0, 83.4 and 9.3 um; its far loads read 457.7 ps of slew, and the flow's final report -102.3 ps (from ``cmd_entry[1]`` to way 9's ``wd_in[10]``, 129.4 ps of wire delay to ``_23003_/B``). The last round was stopped after its repair, which read -100.6 ps. In bank-v8-eco-1 the setup repair had sized that buffer up to BUFx16f, which is why the net did not lead there.

Both rounds' nets were routed again inside the repair, which does not weigh resistance, and the final incremental route (``-resistance_aware``) rerouted only 30 of bank-v8-eco-1's 104 changed nets and 6 of bank-v8-eco-2's 26. bank-v8-eco-3 (commit 9426729) took each changed net off one of its loads and put it back before that route, to hand it to the final route again; the final route still rerouted 30 nets of maximum degree 44, as without it, and the run was stopped. Both settings are undone (commits c682cc2 and 8cc6c30), so ``make bank-eco`` and ``make bank-fix`` rebuild bank-v8-eco-1 and bank-v8-fix-1.

A trial ``repair_design -max_wire_length 40`` on bank-v8's placement (one OpenROAD session, not kept) inserted 2,693 buffers in 2,000 nets and read -197.6 ps, so a plain length bound is no remedy. What the next build needs is a placement whose long decode nets of the command's kind and entry fields reach their loads with room after routing: their wire is estimated at about two thirds of the routed value at placement, so the repair there passes them.

.. image:: img/sf_bank_v8_fix.png

The picture is bank-v8-fix-1 (``make image LEVEL=sf_bank_fix STAGE=6_final``, SRAMs blue, LVT cells and fill green, SLVT red, routing grey).

The bank's last round with the far-load split (bank-v8-fix-2, bank-v8-route-2, bank-v8-eco-4, bank-v8-fix-3)
-------------------------------------------------------------------------------------------------------------

Sign-off's timing groups on bank-v8-eco-1 (``signoff run`` with ``--only`` the timing checks, on a copy of the configuration that pointed at ``build/sf_bank_eco``) read setup -70.8 ps at SS from ``cmd_kind[0]`` to way 9's ``wd_in[25]`` (65 endpoints, -1,377 ps in all), hold +5.95 ps at FF, and 26 pins over the slew limit at SS, worst 414 ps, at the far loads of the decode nets ``net3464``, ``net276`` and ``net4929``; its clock checks passed. ``net3464``'s driver ``place3477`` stands at x 49.4 um and its 27 loads at x 60.8 to 136.1 um, y 5 to 11.5 um. The repair's slew fix judges such a net on its placement estimate and had left it as it was. The last round therefore starts with a new step (``flow/sf_bank/eco_split.tcl``, commit 627813c): a net of nine or more pins whose loads read over 300 ps of slew at any corner on the extracted wires gets a BUFx6f for the loads farther from its driver than half the farthest one's distance, and the new net is timed on its placement estimate; the register moves of ``eco_sinks.tcl``, which gave bank-v8-fix-1 its clock-slew and hold misses, are no longer in the round.

bank-v8-fix-2 was that round on bank-v8-eco-1 with the buffer at the far loads' centroid (25 min at 12 threads): three nets split, ways 4 and 9 clocked one buffer later, one delay cell, 12 nets routed again, and the flow's final report read -24.3 ps with no slew violation. Sign-off's timing groups on it read setup -23.6 ps at SS (``cmd_kind[0]`` to way 9's ``wd_in[25]``, 30 endpoints, -266 ps in all), hold +6.2 ps at FF, and passed the electrical and clock checks. On the worst path the split buffer of ``net3464`` stood at x 114.7 um, 65 um of wire from the driver, which gave 262 ps of slew and 87 ps of wire delay at its input. The buffer now stands at the far group's load nearest the driver, so that both wires are of about the same length. bank-v8-fix-2's database and the first run of the round with that placement were lost with the machine they were built on, so the bank was built again from synthesis on a new machine.

bank-v8-route-2 is ``make bank-finish`` at 12 threads on the RTL of commit 7c7ff53 and the flow of bank-v8-route-1 (1 h 40 min). Synthesis, placement, the tree and the global route's repair repeated bank-v8-grt-1 (482 setup endpoints, worst -12.6 ps, +20.0 ps and hold +10.0 ps after the repair), but the detailed route did not repeat bank-v8-route-1 from its second pass on (15,718, 6,310 and 5,990 markers after the first three passes against 15,718, 6,216 and 5,822; none after pass 15; 61 min), while a CI run shared the machine at low priority. The flow's final report read -42.1 ps (TNS -1,968 ps; worst ``cmd_send_entry[2]`` to ``u_update.mirror_out_data[55]``) and hold -0.06 ps under the flow's constraints, which leave scan enable free.

bank-v8-eco-4 is ``make bank-eco`` on it (48 min): -41.8 ps on the extracted wires at the start, 757 flavour swaps in 11 rounds (-21.4 ps after them), 5 slew buffers, 2 setup buffers, 38 cells resized and 19 hold buffers (17.76% SLVT), 108 nets routed again in one session (1,303 markers after the first pass, none after the tenth). The flow's final report read -35.4 ps (TNS -105.4 ps), the worst path again ``cmd_kind[0]`` to way 9.

bank-v8-fix-3 is ``make bank-fix`` on it with the scripts of commit 627813c (29 min). From the round's log:

.. code-block:: text

   [INFO FLW-0972] eco: 53 flavour swaps for setup in 2 rounds, 0 cells refused at the SLVT limit
   [INFO FLW-0960] eco: net3464 (327.5 ps of slew): 20 of its 27 loads behind eco_split_04968 at (94.4, 6.6) um
   [INFO FLW-0968] eco: 1 nets split at their far loads
   worst slack max -15.20
   [INFO FLW-0997] eco: g_way\[2\].u_way.u_sram.u_ram clocked one buffer later (inputs -0.4 ps, read paths 94.0 ps, hold 76.1 ps)
   [INFO FLW-0997] eco: g_way\[4\].u_way.u_sram.u_ram clocked one buffer later (inputs -3.6 ps, read paths 71.3 ps, hold 63.9 ps)
   [INFO FLW-0997] eco: g_way\[9\].u_way.u_sram.u_ram clocked one buffer later (inputs -15.2 ps, read paths 164.0 ps, hold 72.1 ps)
   [INFO FLW-0994] eco: 2 delay cells in front of pins under the hold margin
   [INFO FLW-0976] eco: 3800 of 21096 cells in SLVT (18.01%)
   [INFO FLW-0970] eco: 12 nets to route again, 0 of them at the gap mouth

One route session took the markers from 121 to none in six passes. The flow's final report read +8.1 ps (TNS 0) and hold +4.4 ps. The whole sign-off run on it (``signoff run signoff/sf_bank.toml -j 8``, 23 min) passed every check but the pending rows of the slack, electrical and clock checks, which found nothing failing, and the record of the RTL before the failover retry:

.. code-block:: text

   setup/func/SS        0.009729 ns (at least 0), cmd_entry[1] to g_way[3].u_way.u_sram.u_ram/wd_in[62]
   hold/func/FF         0.006538 ns (at least 0), issue_way_enable[5]$_DFF_P_/QN to read_way_enable[5]$_DFF_P_/D
   output_setup/func/SS 0.020706 ns (at least 0), g_port[0].u_slots.flit[1][39]$_DFF_P_/QN to res_answer_second[39]
   slew/func/SS         0 pins over; worst place3419/A 0.3008 ns (at most 0.32)
   port_skew/func/FF    0.04293 ns (at most 0.04445), g_port[0].u_slots.full[0]$_SDFF_PN0_/CLK at 0.2008, mean 0.1579
   slew/func/TT         42.201 ps (at most 60), u_buffer.g_entry[3].entry_word[55]$_DFF_P_/CLK; 0 of 2764 pins over
   figures: power_mw=57.567 ir_drop_pct=0.273 drc_violations=0 router_violations=0 wire_length_um=2.856e+05

The bench, gatesim (with ``test=no_mirror_victim``), coverage (100% lines and branches), mutants (30 of 30 and 17 of 20, survivors 92, 96 and 106 as before), the RTL check, equivalence, routing, DRC, LVS, IR, power and crossings passed. The pending rows ``sf_bank:slack``, ``sf_bank:electrical``, ``sf_bank:clocks`` and ``sf_bank:record`` are removed, and the whole run again with ``--record`` (``signoff run signoff/sf_bank.toml -j 8 --record``, 22 min) read the same setup, hold, power and area figures, wrote 15 of them to ``runs/signoff.csv`` and ended::

   SIGNOFF PASS sf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The RTL check compared with scan enable at 0 and left ``scan_out`` out, and rests 668 of its 9,639 compare points on 20,000 random cycles rather than a proof (its notes). On the same database ``make check-slvt`` reads 18.01% SLVT and ``make signoff-scan-sf_bank NUM_CORES=2`` shifted through the bank's one chain of 2,764 flops (PASS, 40 s). The port skew has used 42.9 of its 44.45 ps at FF.

.. image:: img/sf_bank_v8_fix3.png

The picture is bank-v8-fix-3 (``make image LEVEL=sf_bank_fix STAGE=6_final``, SRAMs blue, LVT cells and fill green, SLVT red, routing grey).

Crossbar on the present RTL with M4 to M6 derated by 0.13 (xbar-wot-place-2, -cts-2, -grt-2, -route-2)
----------------------------------------------------------------------------------------------------------

The build cache was empty at the start, so the bank was built through its pin placement first (``make bank-synth``, ``make bank-floorplan``, ``make sf_bank.do-3_1_place_gp_skip_io sf_bank.do-3_2_place_iop``), and the crossbar from synthesis on its present RTL (unchanged since commit 022682f) with the flow of commit 0fd4e1d: ``make xbar-cts``, ``make sf_xbar.do-5_1_grt`` and ``make xbar-route``, now at 14 threads. The one setting changed from xbar-wot-grt-1 is the derating of M4 to M6, 0.13 in place of 0.15, which was the router's own advice when it stopped at 45 overflow (GRT-0116). The placement's setup repair and the repair after the tree ran as before, 300 iterations each; the detailed placement step with its repair took 55 min, the tree step 15 min and the global route step 49 min.

=================================== ================ ================ ================
Figure (``make report MODE=func``)  placed           after the tree   global route
=================================== ================ ================ ================
setup at SS                         -19.1 ps         -7.3 ps          -10.1 ps
setup TNS at SS                     -360.1 ps        -12.6 ps         -14.6 ps
hold at FF                          +9.8 ps          +10.9 ps         +10.9 ps
utilization                         39.2%            43.8%            44.6%
=================================== ================ ================ ================

.. image:: img/sf_xbar_wot2_place.png

The picture is xbar-wot-place-2 (``make image LEVEL=sf_xbar STAGE=3_place``, saved under this run's name; LVT cells green, SLVT red).

The placement differs from xbar-wot-place-1 (-3.3 ps), since the thread count changed; the tree and its repair took it to -7.3 ps (xbar-wot-cts-1: -11.5 ps). The three worst paths at global route run from the bank command registers to their output ports (``g_bank[1].u_command.cmd_row[4]`` to ``cmd_row[12]``, -10.1 ps). The tree step's hold repair under the flow's constraints, which leave scan enable free, inserted 3,229 delay cells.

The flow's global route after the tree converged: the congestion reports after 5, 10, 15, 20 and 25 extra iterations listed 204, 61, 25, 6 and 1 routing cells over capacity, and the route ended with no overflow after its 28th (24 min; M2 64.9%, M3 53.4%, M4 62.1%, M5 29.6%, M6 46.6%). The cells still over after 15 iterations stood in one column at x 49.6 to 50.2 um, y 4.6 to 11.9 um, the east end of the relay pins' span on the south edge (``RELAY_SPAN``), and one at x 244 um. The repair and the incremental route after it left no overflow, and the stage took 49 min. Drawn from the flow's guide file (``scripts/guide_usage.py``, one track for every routing cell that a net's guide covers):

.. code-block:: text

   layer  mean   cells over 90%   (xbar-rsp-grt-1: cells over 90%)
   M2     0.63   20.0%            18.5%
   M3     0.55   12.9%            10.1%
   M4     0.57   12.1%
   M5     0.27    2.5%
   M6     0.33    0.2%

.. image:: img/sf_xbar_wot2_guides.png

From the top: M2, M3, M4, M5 and M6, yellow where the guides ask for more than 90% of the tracks, red over 70%. M6, the band's widest horizontal layer, is a third used, while M2, where the cells' pins are, is nearly two thirds used, with a fifth of its routing cells over 90%.

The detailed route (``make xbar-route``, 14 threads) read:

.. code-block:: text

   pass 0   51,681 markers   28 min   (xbar-rsp-route-1: 45,989)
   pass 1   27,215           41 min   (xbar-rsp-route-1: 22,987)
   pass 2   27,156           41 min

After pass 2 the markers lay on M1 (136), M2 (8,747: 4,503 end-of-line keep-outs, 2,348 shorts), M3 (7,104), M4 (6,631), M5 (2,125), M6 (388) and the vias (2,025), at a peak of 26.4 GB; pass 2 removed as many as it made.

The route did not end: 5 minutes into its fourth pass (pass 3, at 20% with 27,156 markers) the kernel's out-of-memory killer stopped it (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:26072792kB``, make's ``Command terminated by signal 9`` after 2 h 0 min), while the bank's ECO route, two global-route probes and a CI run shared the machine's 47 GB. No routed database was written.

Two global-route probes of the same tree database (``make grt-probe LEVEL=sf_xbar``, global route without the repair, writing nothing into the crossbar's build) tried moving the horizontal wiring off M2 while the route ran:

- M2 and M3 derated by 0.40 in place of 0.25 (``PROBE=sf_xbar_probe ORFS_ARGS="ROUTE_LAYER_ADJUSTMENT=0.40"``): 1,375, 825, 466 and 610 routing cells over capacity after 5, 10, 15 and 20 extra iterations, against 204, 61, 25 and 6; it was stopped in its 23rd, since the band has no horizontal capacity to give up.
- Layer assignment by wire resistance (``PROBE=sf_xbar_probe_res ORFS_ARGS="ENABLE_RESISTANCE_AWARE=1"``), which the bank's route uses: the two-dimensional route is the flow's (204, 61, 25, 6 cells after 5 to 20 iterations, no overflow at the end), and the layers it fills are M2 59.1%, M3 48.1%, M4 56.8%, M5 34.9% and M6 62.4% (the flow's route: 64.9%, 53.4%, 62.1%, 29.6% and 46.6%). Drawn from its guides, 16.7% of the M2 cells and 9.9% of the M3 cells are over 90% (20.0% and 12.9% in xbar-wot-grt-2), and M6 0.9%. Its timing was read only before any repair, under the flow's constraints, and is not comparable with the stage's.

Layer assignment by resistance keeps the two-dimensional route that converged and takes a tenth of the M2 demand to M6, so it is the next setting for the crossbar's route stage; it has not been through the repair or a detailed route. xbar-rsp-route-1 had read 21,991 after its third pass on the RTL before the write-back change, with 18.5% of its M2 routing cells over 90% against 20.0% here.

Bank built again for the crossbar's pins and the top (bank-v8-route-3, bank-v8-eco-5)
---------------------------------------------------------------------------------------

The bank was built again from synthesis on the commits of bank-v8-fix-3 (``make bank-finish`` at 12 threads, at the lowest priority beside the crossbar, 2 h 06 min). Its detailed route repeated bank-v8-route-1 pass for pass (15,718, 6,216 and 5,822 markers after the first three passes, none after the seventeenth) and not bank-v8-route-2, and the flow's final report read the same -49.5 ps (TNS -1,985.7 ps). ``make bank-eco`` on it (bank-v8-eco-5) repeated bank-v8-eco-1's figures: -49.2 ps on the extracted wires at the start, 777 flavour swaps in nine rounds, 17.86% SLVT, 104 nets to route again, and -71.5 ps (TNS -1,426 ps) in the flow's final report; its route session read 1,445 markers after the first pass and none after the twelfth (bank-v8-eco-1: 1,377, and none after the eleventh). ``make bank-fix`` on it had not ended when this record was written, and the rebuilt bank was not signed off.
