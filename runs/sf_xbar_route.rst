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
