Crossbar, first detailed route
==============================

Run xbar-route-1 took the global-routed database of run xbar-grt-1 (``build/sf_xbar/5_1_grt.odb`` of that run, kept aside) into detailed routing on 6 threads, with the stages after it as the committed flow runs them (``make`` targets ``do-5_2_route`` and on, in a folder of its own). That database was built from the RTL of commit cece415. The RTL of commit 12a5265, which copies the kept matches per bank so that Icarus compiles the queue, is exactly equivalent, but Yosys gives it a different netlist (86,463 cell instances in ``1_2_yosys.v`` against 86,695 from commit cece415, synthesized again here to compare), so a ``make`` on the present RTL does not repeat this database, and its placement has not been run yet.

Detailed routing
----------------

Global routing had no overflow (48.5% of the tracks; M2 68%, M4 64%). The detailed router's first two passes::

    [INFO DRT-0199]   Number of violations = 116474.     (pass 0, 1 h 06 min, 31 GB)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      619   3725      0   6208      0   3062      0    309      0    129
    Short                0  15722    760   4559     98   3761     84    268     38    318
    eolKeepOut           0  33285      0   8023      0   7816      0    673      0    111

    [INFO DRT-0199]   Number of violations = 51707.      (pass 1, 1 h 36 min, 36 GB peak)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      478   1562      0   3957      0   1439      0    185      0     45
    Short                0   5754    309   2348     45   2200     22    172      8     62
    eolKeepOut           0  13395      0   4299      0   5623      0    668      0    126

The routes total 1.07 m of wire in the crossbar's 25,500 um2 of core (M2 216 mm, M3 295 mm, M4 318 mm, M6 152 mm, M5 78 mm), and 1.56 million vias. Two thirds of the markers are on M2 and M3, where the cell pins are, and end-of-line keep-outs lead on M2. The bank (global route at 23.7% of its tracks) had 4,239 markers after its first pass and 1,197 after its second (run bank-route-6): per placed cell, the crossbar had three times the bank's markers after the first pass and nearly five times after the second (1.30 and 0.57 against 0.43 and 0.12, with 89,938 and about 9,800 cells). The crossbar's cells stand at the placement density of 0.62 throughout, and the keep-out's ring pushes the west-to-east traffic into the band above and below it.

At this pace (about an hour and a half a pass at the start) the router's 64 passes do not end within a working session, and the run was stopped in its third pass (pass 2, 50,169 markers at 70% of it), to free the machine for the placement of the present RTL. The crossbar has no routed layout, and the top's GDS, which takes in the crossbar's, cannot be written.

What the next attempt needs: fewer wires per gcell on M2 and M3 in the crossbar, from a lower placement density or a larger crossbar outline (which the die's derivation allows up to the 12 um channels), and the grant cycle's span (see the placement record) treated in the same floorplan change, since both come from the crossbar's cells being spread over 290 um at high density.

Taller crossbar band
--------------------

The crossbar's traffic runs from the ports at its west and east ends to the bank interfaces near the die's centre line, so the wires that matter are horizontal. ``scripts/net_cuts.tcl`` counts, for each of 30 vertical cuts of a database, the nets with pins on both sides and the M2, M4 and M6 tracks that cross the cut. On the placed 87.75 um band (run xbar-place-10) the worst cuts were::

    cut x  102.08 um  nets  2274  horizontal tracks  4092  ratio 0.56     (through the keep-out)
    cut x  140.56 um  nets  2915  horizontal tracks  5340  ratio 0.55

A net that crosses a cut needs one of those tracks there, before any local wiring, and M2 also carries the cells' pin access. The band was made taller, keeping its width, its origin and the 6.09 um channel below it, and the die taller with it. Two heights were taken through global routing from the same netlist (the present RTL's, identical to run xbar-place-10's but for source paths), with the platform's derating of a quarter on every layer instead of 10%, and a placement density of 0.50 in place of 0.62:

========================== ======================= =======================
Run                        xbar-grt-3              xbar-grt-4
========================== ======================= =======================
band, die height (um)      113.4, 340.47           122.04, 349.11
utilization at floorplan   40.6%                   37.7%
worst cut ratio, placed    0.38                    0.37
setup after the tree       -63.5 ps                -104.7 ps
hold after the tree        -15.8 ps (5,163 buf.)   -3.0 ps (5,680 buf.)
global route overflow      0                       0
usage M2 / M4 / M6 / all   58.1 / 52.1 / 40.3 /    55.2 / 47.5 / 32.2 /
                           43.8%                   41.0%
setup after its repair     -67.0 ps                -56.2 ps
hold after its repair      -8.1 ps                 -6.6 ps
========================== ======================= =======================

Against the tracks before derating, the 113.4 um band's global route uses 41.7% of M2 and 38.7% of M4, where the 87.75 um band's (run xbar-grt-2, derated 10%) used 57.5% and 53.4%. The two taller bands differ little, so the lower one, which keeps the die nearer its aspect ratio, went on to detailed routing.

.. image:: img/sf_xbar_grt3_cts.png

The picture shows the 113.4 um band of run xbar-grt-3 after its clock tree (standard cells green, clock-tree cells red). The cells spread over the whole band, and the keep-out (crossbar x 88.8 to 108.8 um, y 47.0 to 67.0 um) is empty.

Detailed route of the 113.4 um band
-----------------------------------

Run xbar-route-2 took the global route of xbar-grt-3 through the committed route and finish stages (``make xbar-finish NUM_CORES=10``). The router closed in 49 passes and 2 h 45 min, at 39 GB peak::

    pass 0   62,300 markers   31 min   (xbar-route-1: 116,474)
    pass 1   15,946           45 min   (xbar-route-1:  51,707)
    pass 2   13,386           40 min
    pass 3      681           25 min
    pass 4       49
    pass 5 on     1

The first pass's markers were still mostly on M2 (22,566 end-of-line keep-outs and 6,167 shorts of 62,300), where the cells' pins are, but half as many as on the 87.75 um band, and they cleared from the fourth pass on. The routes total 1.066 m (M2 220 mm, M3 323 mm, M4 303 mm, M5 91 mm, M6 129 mm) with 1.41 million vias. The one marker left is an M2 spacing of net ``_043227_`` to the keep-out's routing obstruction, at its east edge (crossbar x 108.845 um, y 53.37 um); the wire lies outside the keep-out.

Sign-off of xbar-route-2 (``signoff run signoff/sf_xbar.toml``, every check) passed design, bench, coverage, mutants (90% and 90%), gatesim, equiv, rtl, crossings, placement, grid, power (35.5 mW on the sustained workload), ir (0.415% against 0.5%), drc, lvs, corners, parasitics, sdc, constrained and exceptions; macros and antenna had nothing to judge (no macro, no antenna rules). The keep-out check on its GDS (``make check-keepout``) found no cell and no M1 to M6 shape inside. It missed::

    fail cells: 74842 cells (at most 60000), buffers and ties aside; 40000 planned
    fail unread_input: 12 unread inputs not listed under [[allow]]: port_req_flit[0], port_req_flit[128], ...
    fail setup/func/SS: -0.13194 ns, g_bank[1].u_answer.fill_valid[0]$_SDFF_PN0_/QN to g_response[0].u_response.g_entry[6].u_gate.u_icg/ENA; 903 of 27078 endpoints miss, by 24.2 ns in all
    fail output_setup/func/SS: -0.046432 ns, g_bank[2].u_command.cmd_primary_bad[0]$_SDFF_PN0_/QN to cmd_primary_bad[20]; 55 of 787 endpoints miss
    fail hold/func/FF: -1.1e-05 ns, g_port[2].u_queue.g_slot[6].addr[37]$_DFF_P_/QN to g_port[2].u_queue.g_slot[7].addr[37]$_DFF_P_/SI; 1 of 27078 endpoints miss
    fail slew/func/SS: 186 pins over; worst place23822/A 0.3869 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
    fail port_skew/func/SS/clk: 0.054039 ns (at most 0.04445), g_bank[2].u_command.cmd_valid$_SDFF_PN0_/CLK at 0.3712, mean 0.3171
    fail slew/func/TT: 91.047 ps (at most 60), g_bank[1].u_wot.g_entry[5].tag[22]$_DFF_P_/CLK; 148 of 13441 pins over
    fail rules/Metal_Spacing/M2: 1, _043227_ and the keep-out's obstruction at 108.852 53.379 um

The unread inputs are bits [2:0] of each port's request flit, which the interface leaves unused, so they are now listed under ``[[allow]]`` with that reason. A second full run, with that entry and the pending rows brought up to date, ended ``SIGNOFF OPEN sf_xbar (not signed off): 21 passed; open: size, routing, slack, clocks, electrical, record``. Setup at SS on the extracted wires is -131.9 ps, 64.9 ps worse than the global routes' estimate after their repair (-67.0 ps), and hold is met but for 0.01 ps on one scan input. The paths and the slew misses have not been analysed further in this run.

.. image:: img/sf_xbar_route2.png

The picture shows the routed crossbar (wires grey, standard cells green, clock-tree cells red) with the empty keep-out.

Timing ECO
----------

``make xbar-eco`` (``scripts/eco.mk`` with ``flow/sf_xbar/eco.mk``) repairs the final database of xbar-route-2 on its own extracted parasitics and routes again only the nets that the repair changes, as the bank's ECO does. The failing items of xbar-route-2 were first read on ``6_final.odb`` and ``6_final.spef`` under the functional constraints with the built tree (scan enable low), which repeated sign-off's -131.94 ps of setup at SS.

Setup misses at 950 endpoints on these parasitics, 740 of them the D pins of LVT scan flops and 117 the enables of clock gates. The worst paths run through buffered distribution nets with long wires: ``g_bank[1].u_answer.fill_valid[0]`` drives three buffers in a row with fanouts of 46, 56 and 63 and input slews of 218 to 271 ps, and their wires alone take 225 ps. On the clock-gate enables the gate is clocked on the gates' branch of the tree at 211 ps, while the launching register sits at 368 ps on the registers' branch, so these paths lose 157 ps to skew before any logic. The slew misses (186 pins) lie on 15 nets, each driven by a placement buffer (BUFx2 to BUFx10) and spread over 30 to 167 um. The clock-pin slew at TT (148 pins over 60 ps) is on the leaves of the write-ordering table's late clock in banks 1 and 2, where a BUFx24 leaf drives 10 registers spread over 114 um, or 19 registers 20 um away from it, and on one leaf of the registers' tree (``clknet_leaf_238_clk_regs``, 15 registers over 104 um). On these pins TT reads 93 to 98% of the SS slew. That last leaf also sets the port skew: ``g_bank[2].u_command.cmd_valid`` sits at its far end, 25 ps of wire after the leaf buffer, 55 ps after the mean of the port registers (the next is 34 ps after it). ``scan_in[1]`` runs straight from its pin on the south edge to the SI pin of one scan flop 170 um away, and the router's one marker is on ``_043227_`` at the pin of hold buffer ``hold28756``, which stands 0.18 um east of the keep-out's obstruction.

The crossbar's own steps (``flow/sf_xbar/eco_*.tcl``, sourced by ``scripts/eco.tcl`` ahead of its repair) are:

================================ ===============================================================
Step                             Action
================================ ===============================================================
``eco_keepout.tcl``              each cell within 2 um of a source marker against the keep-out's
                                 obstruction is moved 1.5 um clear of it (``hold28756`` east)
``eco_ports.tcl``                an input whose net reaches anything but a buffer gets a BUFx4f
                                 next to its pin (``scan_in[1]``)
``eco_clock.tcl``                every leaf with a clock pin over 55 ps at SS is split into groups
                                 of at most 24 um, each far group on a new buffer of the leaf's own
                                 cell, driven from the leaf buffer's input (76 buffers, 30 leaves)
``eco_repair.tcl``               more flavour swaps, and the setup repair, with scan enable low as
                                 sign-off's functional mode holds it; parasitics brought up to
                                 date after the edits; the repair bounded at 600 moves
================================ ===============================================================

Four starts stopped before routing. xbar-eco-1 and xbar-eco-2 stopped at the repair with ``EST-0104`` (inconsistent parasitics state): the resizer did not start on nets that the steps had changed by database edits. Estimating the parasitics again after the edits did not help alone (xbar-eco-2); one hold pass ahead of the edits does, and the steps now start with it. xbar-eco-3 repaired setup with scan enable free, as the flow's constraints leave it: the enable's own paths read -60.9 ps and led the repair's worst endpoints, which sign-off never times, so it was stopped and the setup repair now runs with the enable held low. xbar-eco-4 stopped at the incremental global route, because ``scripts/eco.tcl`` read ``ENABLE_RESISTANCE_AWARE``, which the crossbar does not set. It now takes the resistance-aware route only where that variable is 1, so the bank's run is unchanged.

xbar-eco-5 (``make xbar-eco ECO_CORES=6``) went through the repair in 22 minutes at 6.5 GB::

    [INFO FLW-0972] eco: 1807 flavour swaps for setup in 20 rounds
    worst slack max -72.51
    [INFO FLW-0983] eco: 76 clock leaf buffers added
    [INFO FLW-0984] eco: 114 more flavour swaps for setup with scan enable low
    [INFO RSZ-0038] Inserted 41 buffers in 39 nets.
        final |  8 | 795 | 72 | 0 | 0 | +0.1% | -32.871 | -8477.7 | -1106.9 | 113 | g_port\[0\].u_queue.blocked_result\[1\]\[1\]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 21 hold buffers.
    [INFO FLW-0976] eco: 12145 of 95333 core cells in SLVT (12.7%)
    [INFO FLW-0970] eco: 2602 nets to route again, 0 of them at the gap mouth

The flavour swaps, which keep every wire, took setup from -131.9 to -72.5 ps on the extracted parasitics. The setup repair then found 499 failing endpoints with scan enable low and ended with 113 at -32.9 ps (its own table, with the 5 ps margin and the changed nets on their global routes). One hold pass ahead of the steps added 67 delay cells and the hold repair 21 more, for +6.0 ps at FF. The incremental global route had no overflow. Its report, read with scan enable free as the ECO's constraints leave it, gave -60.83 ps of setup (the enable's own paths) and +6.01 ps of hold, and two slew misses on the scan enable's distribution net (``place26863/A`` 347.7 ps, ``place26921/A`` 342.4 ps), which the slew repair had not buffered on its global-route estimate. SLVT stays at 12.7% of the core cells, under the specification's 35%.

The detailed route of xbar-eco-5 (``scripts/eco_route.tcl``, 6 threads, sessions of 16 passes) did not come near an end within the working session. Pin access took 5 minutes, and the first pass went over the whole crossbar, not only the 2,602 nets without wires, in 43 minutes at a peak of 35.6 GB::

    [INFO DRT-0199]   Number of violations = 20999.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   3578    196   2705     29   1447     39    167     27    209
    eolKeepOut           0   2823      0   1605      0   1069      0    174      0     33

The second pass took another 44 minutes (36.3 GB peak) and left 2,684 markers, most of them on M1 and M2 (1,456 metal spacing, 515 end-of-line keep-outs, 456 shorts). The third pass stood at 40% with 2,526 markers after 11 minutes when the run was stopped at the end of the working session. The route was converging, but slowly, and a session of 16 passes that ends with markers routes their nets again in a further session, whose first pass again covers the whole crossbar. The run was stopped, so xbar-eco-5 has no routed database, no GDS and no sign-off, and ``scripts/final.mk`` and ``signoff/sf_xbar.toml`` still name the database of xbar-route-2.

================================== ======================== ===========================
Figure                             xbar-route-2 (sign-off)  xbar-eco-5 (ECO, estimate)
================================== ======================== ===========================
setup at SS                        -131.9 ps, 903 endpoints -32.9 ps, 113 endpoints
setup TNS at SS                    -24.2 ns                 -1.1 ns
hold at FF                         -0.01 ps                 +6.0 ps
slew pins over the limit at SS     186                      2 (scan enable net)
clock pins over 60 ps at TT        148, worst 91.0 ps       4 over 55 ps at SS,
                                                            worst 58.1 ps
port skew at SS                    54.0 ps (limit 44.45)    about 6 ps for the
                                                            command register
ports without a buffer             1 (``scan_in[1]``)       0
router markers                     1                        2,684 after the second pass
SLVT share of core cells           10.3%                    12.7%
core cells                         94,968                   95,333
================================== ======================== ===========================

The ECO's figures are estimates: flavour swaps keep the extracted wires, but the 2,602 rerouted nets are timed on their global routes, which on xbar-route-2 read 65 ps better than the extracted wires. The clock-pin slew and the command register's arrival come from a trial of the crossbar's steps alone on the global routes (the split leaves read at most 58 ps at SS, and ``cmd_valid`` moved from 55 ps after the mean to about 6 ps), and were not measured after routing. Every check of the list above therefore still fails at sign-off on xbar-route-2, and the cell count (74,842 against 60,000) is beyond any ECO.

The route is what stops this ECO. The incremental route of the bank's ECO took minutes a pass, but on the crossbar every pass reworks the congested M2 and M3 around 2,602 rerouted nets, 795 resized cells and about 270 new cells, and its first pass alone left more markers than the second pass of the full route of xbar-route-2 (20,999 against 15,946). The next attempt should send far fewer nets to the router: the first 1,807 flavour swaps alone, with no wire changed, took setup to -72.5 ps, and the crossbar's own steps and the slew and hold repair touch a few hundred nets, so a run with sizing and buffering for setup left out (``repair_timing -sequence`` limited to flavour swaps, or the setup repair skipped) should route in a fraction of the time and close every item but setup.

Flavour swaps within the margin (xbar-eco-6, xbar-eco-7)
--------------------------------------------------------

The flavour swaps of ``scripts/eco.tcl`` gave the timer a slack bound of the margin times 1e-12, which it reads in picoseconds, so they swapped only the paths that already missed. The bound is now the margin itself (20 ps), and the loop is one procedure (``swap_setup_paths``) that the crossbar's step calls again after its own edits, in place of a copy of the loop. ``ECO_SETUP_CASE_ANALYSIS`` holds scan enable low for the swaps and the setup repair at every level that sets it (the bank and the crossbar), while the hold repair sees it free for the shift paths. ``ECO_SETUP_MOVES`` bounds the setup repair (0 skips it), and a level may set its own thread count (``sf_xbar.ECO_CORES = 8``).

An own timing run of xbar-route-2's database and parasitics (``6_final.odb``, ``6_final.spef``, scan enable low, SS), with the swap loop at a 20 ps bound and 1,000 paths a round, made 3,006 swaps in 16 rounds and took setup from -131.94 ps (TNS -24.6 ns) to -79.77 ps (TNS -4.46 ns) on the extracted wires, with 194 endpoints left. Hold at FF fell to -8.1 ps, for the hold repair. The endpoints left, grouped by register:

============================================================= ========= ==========
Endpoints                                                     Count     Worst (ps)
============================================================= ========= ==========
response entries' clock gates (``u_gate.u_icg/ENA``)           9         -79.8
request queues' ``blocked_other`` and ``blocked_result``       82        -32.6
request queues' ``in_window``                                  23        -29.3
bank command registers (``cmd_row``, ``cmd_tag``, ...)         17        -27.3
bank answer clock gate                                         1         -26.9
write-ordering table (``set``, ``last_two``, late clock gates) 37        -23.5
response entries' ``stored_flit``, ``assign_two``, ``rsp_flit`` 17        -22.9
other                                                          8         -11.2
============================================================= ========= ==========

The worst path starts at ``g_bank[1].u_answer.fill_valid[0]`` (clocked at 323 ps) and reaches the enable of ``g_response[0].u_response.g_entry[6].u_gate.u_icg`` (clocked at 205 ps on the gates' branch) through four placement buffers with fanouts of 8, 46, 56 and 63, whose wires take 131, 172 and 183 ps at three of them. The request queues' paths start at ``port_req_flit`` with its 300 ps input budget and run through 28 cells.

Run xbar-eco-6 (``make xbar-eco``, 8 threads) bounded the setup repair at 300 iterations (``-max_iterations``). The swaps made 1,901 moves in 17 rounds (500 paths a round); the setup repair then resized 309 cells and added 66 buffers within the bound, and its last pass resized 308 more, so that 617 cells were resized and 2,321 nets were to be routed again. Its estimate on the global routes was -33.5 ps. Since xbar-eco-5 had not finished routing with 2,602 nets, the run was stopped at the start of its detailed route, and the setup repair is now skipped at the crossbar (``sf_xbar.ECO_SETUP_MOVES = 0``).

Run xbar-eco-7 is ``make xbar-eco`` with that setting (8 threads). The swaps made the same 1,901 moves; the crossbar's steps moved the cell at the keep-out marker, buffered ``scan_in[1]`` and added 76 clock leaf buffers on the slow leaves; the slew repair added 41 buffers on 39 nets and the two hold passes 69 and 16 delay cells. SLVT is 12.3% of the 95,256 core cells. 1,680 nets are routed again: the hold repair legalizes the whole crossbar after its insertions, and so moved about 580 neighbours of its new cells besides the 250 new ones (828 cells left unlocked for the last legalization).

The detailed route of xbar-eco-7 (``scripts/eco_route.tcl``, 8 threads, sessions of 16 passes, three sessions allowed) took three sessions. The first stopped 20% into its first pass on ``DRT-1231`` (no access point for the SE pin of ``g_response[1].u_response.local_slot[6]``), the second 90% into its third pass on the same error at three more pins (two SE pins and one D pin of flip-flops next to moved cells); each time the route step took the named nets' wires off too and started a new session, as it does at the bank. The third session closed in 1 h 56 min at a peak of 37.5 GB::

    session 2   11,806, 2,200, (stopped in pass 2 at 1,960)
    session 3   11,823, 2,191, 1,949, 99, 17, 17, 0

Its sign-off (``signoff run signoff/sf_xbar.toml`` with ``[files]`` naming ``build/sf_xbar_eco``) read::

    fail setup/func/SS: -0.05598 ns (at least 0), g_bank[1].u_answer.fill_valid[0]$_SDFF_PN0_/QN to g_response[0].u_response.g_entry[6].u_gate.u_icg/ENA; 240 of 27078 endpoints miss, by 2.931 ns in all
    fail output_setup/func/SS: -0.031562 ns (at least 0), g_bank[2].u_command.cmd_write_data[52]$_DFF_P_/QN to cmd_write_data[180]; 17 of 787 endpoints miss, by 0.1482 ns in all
    fail hold/func/FF: -0.018265 ns (at least 0), g_response[1].u_response.credits[1]$_SDFF_PN0_/QN to g_response[1].u_response.stored_ready[11]$_SDFF_PN0_/SI; 20 of 27078 endpoints miss, by 0.09478 ns in all
    fail hold/func/TT: -0.01175 ns (at least 0), ... 3 of 27078 endpoints miss

The slew misses and the unbuffered scan input are gone, and electrical passes. Setup is -56.0 ps against -131.9 ps, on 240 endpoints against 903, and its worst path is still the bank answer register's distribution buffers into a response entry's clock gate. Hold is new: 20 endpoints miss at FF by up to 18.3 ps; of the five that the report lists, four are scan inputs and one a D pin. On the worst, the capturing register's leaf (``clkbuf_leaf_3_clk_regs``) is clocked 66.6 ps after its parent ``clkbuf_5_1__f_clk_regs``, whose net drives 14 loads and 71.7 fF. The leaf split of ``eco_clock.tcl`` hangs its new buffers on the parent net of each slow leaf, so that net is routed again, and until then the ECO times it on its old extracted wires, which end on the old pins only (``STA-1651``), so the new buffers' pins read no wire; the hold repair saw +6.0 ps. That parent net is one of them: it drives the four split buffers ``clkbuf_eco_49`` to ``clkbuf_eco_52`` of ``clkbuf_leaf_238_clk_regs`` (the bank command registers' leaf) besides ten leaves (read from the final netlist). This is the fault that the top's leaf balancing had in top-eco-2 and top-eco-3 (runs/barcoo_sf_place.rst); the next crossbar ECO needs the same cure, the changed parents left out of the parasitics read back, or the new buffers kept off the parent nets.

The clock checks read::

    fail port_skew/func/SS/clk: 0.060266 ns (at most 0.04445), g_bank[2].u_command.cmd_valid$_SDFF_PN0_/CLK at 0.3636, mean 0.3034; 1 of 7877 port registers over
    fail slew/func/TT: 94.327 ps (at most 60), g_bank[2].u_wot.g_entry[7].tag[13]$_DFF_P_/CLK; 24 of 13441 pins over

The split leaves took the clock pins over the TT slew limit from 148 to 24, but the port skew rose from 54.0 to 60.3 ps: ``cmd_valid`` is in the far group of the command registers' leaf, whose new buffer hangs on the same loaded and rerouted parent net as the worst hold path, and the trial on the global routes that had put it 6 ps after the mean did not hold once that net was routed. The router's marker at the keep-out is gone (routing passes with no marker), and ``scan_in[1]`` has its buffer.

.. image:: img/sf_xbar_eco7.png

The picture (``make image LEVEL=sf_xbar_eco STAGE=6_final``) shows the crossbar of xbar-eco-7 (wires grey, standard cells green, clock-tree cells red) with the empty keep-out.

The full run ended ``SIGNOFF FAIL sf_xbar (not signed off): 21 passed; failed: routing, electrical; open: size, slack, clocks, record``. Routing and electrical failed only on their pending rows, under which nothing fails any more ("remove the row"), so those rows were removed, and ``--only electrical,routing`` then passed both (13 of 13 and 6 of 6 items). Design, bench, coverage, mutants, gate-level simulation, equivalence, crossings, placement, grid, DRC, LVS, power (36.6 mW), IR drop (0.41% on VDD and 0.45% on VSS, against 0.5%), corners, parasitics and the constraint checks passed. The cell area is 14,519.9 um2 (14,462 for xbar-route-2), and the cell count that the size check reads (74,842, buffers and ties aside) is unchanged. The keep-out check on its GDS (``make check-keepout``) found no cell and no M1 to M6 shape inside, and passed on the top's GDS of top-eco-5 too.

======================================= ======================== ========================
Figure                                  xbar-route-2             xbar-eco-7
======================================= ======================== ========================
setup at SS                             -131.9 ps, 903 endpoints -56.0 ps, 240 endpoints
setup TNS at SS                         -24.2 ns                 -2.93 ns
output setup at SS                      -46.4 ps, 55 outputs     -31.6 ps, 17 outputs
hold at FF                              -0.01 ps, 1 endpoint     -18.3 ps, 20 endpoints
pins over the slew limit at SS          186                      0
clock pins over 60 ps at TT             148, worst 91.0 ps       24, worst 94.3 ps
port skew at SS                         54.0 ps                  60.3 ps
router markers                          1                        0
static IR drop, worst rail              0.415%                   0.45%
power, sustained workload               35.5 mW                  36.6 mW
SLVT share of core cells                10.3%                    12.3%
======================================= ======================== ========================

The crossbar's views for the top were not written again from xbar-eco-7 in this working session, so the top of top-eco-5 and the flat timing still read xbar-route-2's views and netlist; ``make signoff`` writes them from ``build/sf_xbar_eco`` and builds the top again on them.


Leaf steps timed on their global routes (xbar-eco-8)
-----------------------------------------------------

Three faults of xbar-eco-7's clock steps were traced on its final database and its extracted parasitics at TT (own OpenROAD probes, not part of the flow):

- ``cmd_valid`` of bank 2 sits at x 112.6 um, y 1.4 um, near its output pin, while the leaf buffer that the tree builder gave it (``clkbuf_leaf_238_clk_regs``) stands at x 19.8 um, y 8.6 um with its 14 other registers, 93 um to the west; in xbar-route-2 that leaf's net had 99 um of wire on M2. The split put a group buffer of its own at the register, on the parent net, whose driver stands at x 23.4 um, y 41.9 um: the parent's route grew by about 130 um (148 um of it on M4), and the new buffer's input read 69.7 ps of wire and 207.6 ps of slew. The register's clock came to 323.6 ps at TT.
- The write-ordering leaf of bank 2's entry 7 (``clknet_2_2__leaf_..g_entry[7].late_clk``) is driven from x 200 um, 80 um east of its registers. In xbar-route-2 that run lay on M6 (77 um of M6); in xbar-eco-7 two of its registers had moved by up to 0.8 um, the net was routed again, and the incremental route put the run on M4 (76 um of M4). Its registers' clock slew rose to 94.3 ps at TT. At SS on xbar-route-2's wires it was under the split's 55 ps, so the split did not touch it.
- The parasitics read back after the steps were the source's whole SPEF, so every net whose pins the steps had changed was timed on old wires (see above).

``flow/sf_xbar/eco_clock.tcl`` and ``eco_repair.tcl`` were changed (commit 4210043):

- a register more than 40 um from its leaf buffer moves to the nearest leaf buffer of the same clock (the same net above the tree's buffers) that is at most half as far and whose registers are clocked within 10 ps of its own leaf's;
- the split then runs as before;
- the clock nets routed again are held to M5 and M6;
- the SPEF is read back without the nets whose pins changed (``scripts/eco_spef.tcl``, the filter that the top's leaf balancing already used), so those nets keep their global route's estimate;
- the hold margin is 10 ps.

Run xbar-eco-8 is ``make xbar-eco`` with these scripts (8 threads), in a separate checkout of the same commit whose ``build/sf_xbar`` is the routed source of xbar-route-2, so that the top could be built meanwhile on xbar-eco-7's views. The swaps made the same 1,901 moves. 96 registers and 4 clock gates moved to a nearer leaf: ``cmd_valid`` to ``clknet_leaf_237_clk_regs`` (40.1 um away, its registers at 334.0 ps against 330.8 ps on its old leaf), and most of the others write-ordering registers 88 to 98 um from their leaf. 23 leaves were split with 45 buffers (76 in xbar-eco-7), and 173 more swaps followed. 418 nets with new pins were left out of the SPEF read back. The first hold pass added 336 delay cells, the slew repair 41 buffers on 39 nets and the hold repair 167 delay cells, to +10.0 ps on the estimate. Setup read -54.3 ps (TNS -7.8 ns on the global routes of the changed nets). SLVT is 12.4% of the 95,633 core cells, and 1,353 nets are routed again (1,680 in xbar-eco-7).

The first route session stopped in its second pass on ``DRT-1231`` at the same two pins as xbar-eco-7's second session (the SE pin of ``g_bank[1].u_wot.g_entry[0].txn[7]`` and the D pin of ``g_bank[1].u_wot.g_entry[6].data[45]``), after 8,484 and 1,877 markers; the second session started with those nets' wires taken off.

The second session closed: 8,486, 1,885, 1,633, 38, 9, 4, 4, 0 markers, at a peak of about 37 GB, and the run ended at 04:28 after about 3 h 20 min, ECO step and both route sessions together.

.. image:: img/sf_xbar_eco8.png

The picture (``make image LEVEL=sf_xbar_eco STAGE=6_final``) shows the crossbar of xbar-eco-8 (wires grey, standard cells green, clock-tree cells red) with the empty keep-out. xbar-eco-8 is now the crossbar's final layout (``build/sf_xbar_eco``; xbar-eco-7 is kept outside the repository), and the top's views were written again from it (``make abstract LEVEL=sf_xbar NUM_CORES=6``, 356 s).

Its sign-off (``signoff run signoff/sf_xbar.toml --out build/signoff/sf_xbar -j 4``) read::

    fail setup/func/SS: -0.059601 ns (at least 0), g_bank[1].u_answer.fill_valid[0]$_SDFF_PN0_/QN to g_response[0].u_response.g_entry[6].u_gate.u_icg/ENA; 211 of 27078 endpoints miss, by 2.558 ns in all
    fail output_setup/func/SS: -0.021584 ns (at least 0), g_bank[0].u_command.cmd_tag[1]$_DFF_P_/QN to cmd_tag[1]; 10 of 787 endpoints miss, by 0.08382 ns in all
    fail hold/func/FF: -0.006482 ns (at least 0), g_bank[1].u_wot.g_entry[1].tag[2]$_DFF_P_/QN to g_bank[1].u_wot.g_entry[1].opcode[1]$_DFF_P_/SI; 1 of 27078 endpoints miss, by 0.006482 ns in all
    fail slew/func/TT: 75.384 ps (at most 60), g_bank[2].u_wot.g_entry[0].tag[29]$_DFF_P_/CLK; 45 of 13441 pins over

The full run ended ``SIGNOFF OPEN sf_xbar (not signed off): 23 passed; open: size, slack, clocks, record``. Port skew passes at every corner (37.8 ps at SS against 44.5 ps, on ``g_bank[0].u_wot.g_entry[7].mirror``, 0 of 7,877 port registers over); of the clocks check only the TT clock slew fails, in both modes. DRC, LVS, function, equivalence, gate-level simulation, mutants, crossings, power (36.48 mW) and IR drop (0.410% on VDD, 0.454% on VSS) pass; the cell area is 14,548.0 um2. Hold improved from -18.3 ps on 20 endpoints to -6.5 ps on one scan input of a write-ordering entry. Output setup improved from -31.6 ps on 17 outputs to -21.6 ps on 10. Setup is about the same (-59.6 ps on 211 endpoints against -56.0 ps on 240, TNS -2.56 against -2.93 ns), on the same distribution path. Routing has no marker, and slew and capacitance pass. The TT clock slew moved from 24 pins (worst 94.3 ps, bank 2's entry 7) to 45 pins (worst 75.4 ps, bank 2's entry 0). Those pins were not traced in this working session.

=================================== ======================== ======================== ========================
Figure                              xbar-route-2             xbar-eco-7               xbar-eco-8
=================================== ======================== ======================== ========================
setup at SS                         -131.9 ps, 903 endpoints -56.0 ps, 240 endpoints  -59.6 ps, 211 endpoints
setup TNS at SS                     -24.2 ns                 -2.93 ns                 -2.56 ns
output setup at SS                  -46.4 ps, 55 outputs     -31.6 ps, 17 outputs     -21.6 ps, 10 outputs
hold at FF                          -0.01 ps, 1 endpoint     -18.3 ps, 20 endpoints   -6.5 ps, 1 endpoint
clock pins over 60 ps at TT         148, worst 91.0 ps       24, worst 94.3 ps        45, worst 75.4 ps
port skew at SS                     54.0 ps                  60.3 ps                  37.8 ps
router markers                      1                        0                        0
SLVT share of core cells            10.3%                    12.3%                    12.4%
=================================== ======================== ======================== ========================

Leaves that took registers in (xbar-eco-9)
------------------------------------------

Own OpenROAD probes on xbar-eco-8's final database with its TT and SS parasitics (not part of the flow) traced its clock-slew, hold and setup misses:

- All 45 clock pins over the 60 ps limit at TT lie on six write-ordering leaves behind entry clock gates: bank 1 entry 1, and bank 2 entries 0 (two leaves), 2, 6 and 7. Each leaf buffer is a BUFx24 that had taken 2 to 7 registers in through the ECO's register moves (FLW 985). For example, ``clknet_2_1__leaf_g_bank[2].u_wot.g_entry[0].late_clk`` has its buffer at x 135 um and 23 registers from x 97 to 126 um, with 13.7 fF of wire, and reads 75.4 ps at its far end. The split had read the slews before the moves, so it never saw these leaves.
- The one hold miss at FF (-6.5 ps, ``g_bank[1].u_wot.g_entry[1].opcode[1]/SI``) is at the far end of another such leaf (buffer at x 121 um, register at x 89 um). It is clocked 22 ps after its leaf buffer, with 68 ps of slew at FF, while its launching register hangs on a split group's buffer.
- By startpoint, the 211 setup endpoints are: 90 from the ``port_req_flit`` inputs, 55 from the queues' ``granted_set``, 18 from ``rst_n``, 10 from the queues' ``valid``, and the rest from 12 other register groups. The worst (-59.6 ps) is ``fill_valid[0]`` of bank 1's answer unit, through a five-buffer distribution of about 380 ps into a response entry's clock gate, which is clocked about 110 ps before the registers.

``flow/sf_xbar/eco_clock.tcl`` and ``eco_repair.tcl`` were changed (commit f109efe):

- every leaf that takes registers in is split by its spread as well, like a leaf over the slew limit;
- the nets on the two pins where the route stopped with DRT-1231 in xbar-eco-7 and xbar-eco-8 lose their wires in the ECO step (FLW 990), so that the first session routes them from their guides.

Run xbar-eco-9 is ``make xbar-eco`` with these scripts (8 threads), in a separate checkout of commit f109efe whose ``build/sf_xbar`` is the routed source of xbar-route-2. Its ECO step:

- The swaps made the same 1,901 moves.
- The same 96 registers and clock gates moved to a nearer leaf.
- The split added 75 leaf buffers, against 45 before.
- 169 more swaps followed.
- 427 nets with new pins were timed on their global routes.
- The keep-out step's hold pass added 336 buffers, as before. The repair then added 41 slew buffers and 56 hold buffers, to -56.8 ps of setup and +10.0 ps of hold on the estimate.
- 1,510 nets went back to the router.

The first route session stopped on DRT-1231 at a new pin, the SE pin of ``g_port[3].u_queue.g_slot[1].opcode[1]``, in its third pass, 111 minutes in (the ECO step had taken 16). The second session started with that net's wire taken off.

The second session closed in 8 passes (8,881, 1,669, 34, 13, 12 ... 0 markers) at 10:26, and the run ended at 10:37, about 4 h 30 min in all, with the bank's ECO routing next to it.

.. image:: img/sf_xbar_eco9.png

The picture (``make image LEVEL=sf_xbar_eco STAGE=6_final``) shows the crossbar of xbar-eco-9.

Its sign-off timing, routing and power (``signoff run signoff/sf_xbar.toml --only slack,clocks,electrical,routing,power --out build/signoff/xbar_eco9_quick -j 8``) read::

    fail setup/func/SS: -0.079535 ns (at least 0), g_response[1].u_response.g_entry[15].stored_failover$_DFF_P_/QN to g_response[1].u_response.failover_ready[10]$_SDFF_PP0_/D; 265 of 27078 endpoints miss, by 4.604 ns in all
    fail output_setup/func/SS: -0.016699 ns (at least 0), g_bank[2].u_command.cmd_source[2]$_DFF_P_/QN to cmd_source[12]; 5 of 787 endpoints miss, by 0.05354 ns in all
    fail hold/func/FF: -0.035598 ns (at least 0), g_bank[2].u_command.cmd_valid$_SDFF_PN0_/QN to g_response[1].u_response.g_entry[13].stored_flit[34]$_DFF_P_/SI; 239 of 27078 endpoints miss, by 1.939 ns in all
    pass slew/func/TT: 52.572 ps (at most 60), g_bank[1].u_wot.g_entry[0].tag[26]$_DFF_P_/CLK; 0 of 13441 pins over
    pass port_skew/func/SS/clk: 0.038647 ns (at most 0.04445), g_bank[2].u_answer.fill_skip$_DFF_P_/CLK at 0.2663, mean 0.305; 0 of 7877 port registers over

The split did what it was for: no clock pin is over the TT limit (worst 52.6 ps, against 45 pins and 75.4 ps), and port skew stays within its window, so the clocks check passed and reported that its pending row had nothing left to cover (``FAIL clocks``, ``pending/*``). Routing (0 markers), electrical and power passed too. The run is worse than xbar-eco-8 on setup (-79.5 ps on 265 endpoints against -59.6 ps on 211) and much worse on hold (-35.6 ps on 239 endpoints at FF against -6.5 ps on one). The worst hold path shows why: the response entry's clock gate sits behind ``clkbuf_leaf_48_clk``, whose stage now takes 89.5 ps at FF, since its parent, ``delaybuf_28_clk``, drives 13 loads and 67.5 fF where it drove 11 and 46.3 fF in xbar-eco-8. Besides the write-ordering leaves, the split now took four leaves that had taken registers or clock gates in: two register leaves (``clknet_leaf_27_clk_regs``, ``clknet_leaf_237_clk_regs``), one leaf of the gates' tree (``clknet_leaf_2_clk``, 3 groups) and one of bank 2's answer unit. Each new group buffer hangs at its group's centre on the parent net; the two of ``clknet_leaf_2_clk`` account for the two loads that ``delaybuf_28_clk`` gained. That made every leaf under that parent later, and the hold repair, which timed the changed clock nets on their global routes, did not see it (+10.0 ps on the estimate). A split limited to the write-ordering leaves was not tried.

xbar-eco-9 was not adopted. xbar-eco-8 stays the crossbar's final layout (``build/sf_xbar_eco``; xbar-eco-9 is kept outside the repository), and the crossbar's ECO steps went back to xbar-eco-8's (commit 4210043). The parasitics read-back stays the shared procedure, the same code. At the head, the crossbar's ECO inputs differ from xbar-eco-8's in the shared route script, which now keeps the spots of earlier markers next to an SRAM free. The crossbar has no SRAM, so that code makes no blockage there; a fresh ``make xbar-eco`` would still run the ECO again. The DRC, LVS and function checks were not run on xbar-eco-9.

Recorded run of xbar-eco-8
--------------------------

xbar-eco-8 was signed off once more, unchanged, with its figures written to ``runs/signoff.csv`` (``signoff run signoff/sf_xbar.toml --out build/signoff/sf_xbar -j 4 --record``). It ended ``SIGNOFF OPEN sf_xbar (not signed off): 23 passed; open: size, slack, clocks`` with the same figures as before: setup -59.6 ps at SS on 211 endpoints, output setup -21.6 ps on 10, hold -6.5 ps on one scan input at FF, 45 clock pins over the TT slew limit (worst 75.4 ps), 36.48 mW. The crossbar's ECO inputs at the head still differ from xbar-eco-8's in two shared scripts, the route script, whose blockages next to SRAM markers do nothing on the crossbar, and the SPEF read-back, which became one procedure, so ``make xbar-eco`` would run its ECO again; that was not done.
