Rebuild after the port defects
==============================

Three RTL defects found at the ports were mended, and every level is laid out again from synthesis on a new machine, on which no earlier database was left. Each level's stages now run on a thread count fixed in the Makefile (bank 6, crossbar 8, top 6).

RTL changes
-----------

================================================== ============================================ ============================================================
Change                                             Test                                         Before the mend, after it
================================================== ============================================ ============================================================
Response switch: the round robin stops at the      ``test=credit_starvation`` (port 1's stop   the *evicted* answer left after 1,463 cycles (bound 134); 35
first waiting head, which keeps the port's credits returns one credit 24 cycles after each
until it can leave (commit 3f3ef67)                flit, with six lookups always queued)
Bank: a miss with every way of the bank disabled   ``test=all_ways_disabled``                   13 errors, the first ``READ_UNIQUE ... (bank 1 set 30) src 3:
is answered *disabled* with every sharer bit set                                                miss 000000, expected disabled``; passes
Failover: an *uncorrectable* failover still        ``test=uncorrectable_repair``                32 errors, the first ``LOOKUP ... answered in 18 cycles, limit
repairs the primary from the mirror, or writes                                                  10`` and ``ERROR_COUNT 010200, expected 010100``; passes
back the word that the primary lookup corrected
================================================== ============================================ ============================================================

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

The flow's global route after the tree did not converge. Its first route kept overflow through all 30 extra iterations, and the router then took the non-default rule off one clock net (``GRT-0273``, ``clknet_0_g_port[0].g_cfg.u_queue.g_slot[0].slot_clk``) and began another 30, which ended the same way, and a third round on the next clock net. xbar-rsp-grt-1 had converged in its 10th extra iteration. The run was stopped after 45 minutes of the route stage, before the router wrote a congestion report, so the overflow's place was not read. The middle of the band, which the placement at 0.50 leaves sparse, is where the nets that cross the band pass, and filling it with cells took the capacity that the first route had used there. Both settings are back at 0.50 and 0.6, and the crossbar is built again with them (xbar-wot-*).
