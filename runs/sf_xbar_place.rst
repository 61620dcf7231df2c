Crossbar, first placement
=========================

The first placement of ``sf_xbar`` from its RTL, through detailed placement, with the keep-out, the pin plan, the power grid and the two scan chains in place. Clocks are ideal at this stage, and parasitics are estimated from placement.

.. image:: img/sf_xbar_place.png

The picture shows the placement density. The keep-out (x 69.9 to 89.9 um, y 38.2 to 58.2 um) is empty, and the cells around it sit at the density of the rest of the core.

Outline
-------

The first synthesis came out at about 10,700 um2 and 80,000 cells, with 12,236 flip-flops in the version placed here, against an estimate of 2,400 um2 and 3,400 flip-flops. The largest parts are the write-ordering tables (4,976 flip-flops), the response buffers (3,658) and the request queues (2,823). The planned 116 x 45 um outline holds 4,800 um2 of core, so it would have stood at about 240% utilization. The outline was derived again for 50%, at 250.992 x 96.39 um, which needs a taller crossbar band and a die of 290.304 x 336.15 um, 0.86:1 instead of 1.1:1.

Two earlier runs with the new outline were thrown away, because the bank outline changed twice during the session (to 146.394 x 106.92 um and then to 139.428 x 113.67 um), and with it the die, the keep-out and the bank pins. The RTL changed between the runs as well (the ways went from 8 to 10).

A second problem showed at pin placement. The flow places pins again after global placement, within the constraints that the floorplan stored, and the placer stopped::

    [ERROR PPL-0013] Internal error, placed more pins than exist (603 out of 558).

The bank interface pins had been put in ordered groups and then moved one by one to face the bank's pins. They are now placed one by one only, before the other pins, and the groups serve only until the bank has placed its own pins.

Results
-------

============================== ===================== =====================
Figure                         Floorplan             Detailed placement
============================== ===================== =====================
cells (taps excluded)          79,953                82,307
cell area                      11,708 um2 with taps  12,088 um2
utilization (core less         50.8%                 52.8%
keep-out)
SLVT share                     \-                    11.1%
WNS, setup, SS                 -56 ps                -237 ps
TNS, setup, SS                 -1.6 ns               -268 ns
worst setup slack, FF          \-                    +92 ps
worst hold slack, FF           \-                    +15 ps
global route overflow          \-                    0 (49.9% of the tracks)
floorplan check                scan fails (not       every item passes
                               stitched)
============================== ===================== =====================

Global routing after placement, without the clock tree, found no overflow on any layer (M2 61%, M3 56%, M4 54%, M5 31%, M6 45%), so the 38 um of core above and below the keep-out carries its traffic. The run took 35 minutes on 4 threads: 7 minutes of floorplan repair, 13 minutes of timing-driven global placement, 4 minutes of resizing and 4 minutes of detailed placement.

Timing
------

The worst paths start at crossbar inputs::

    Startpoint: res_failover[1] (input port clocked by clk)
    Endpoint: g_response[0].u_response.stored_ready[5]$_SDFF_PN0_
         280.0  280.0 ^ input external delay
                1070.4   data arrival time
                -236.7   slack (VIOLATED)

The response buffers take every bank's result in the same cycle, and the request queues compare a new request's set against the write-ordering tables before they store it (worst -136 ps from the request ports). Both are logic depth rather than distance. An earlier version of the RTL had 40 cells on this path and -618 ps after placement. The command outputs meet their 282 ps budget with 11 ps to spare (271 ps from the register), and the outputs to the top miss theirs by 10 ps (``err_row[4]``, 322 ps against 312).

What is not done
----------------

The clock tree, timing repair after it and routing have not been run. The port budgets rest on this placement with ideal clocks. The timing figures come from a session of its own that read ``3_place.odb`` and estimated the parasitics from placement.

Placement on the 310 x 315 um die
=================================

The crossbar was synthesized and placed again after two changes: the bank was reshaped to 149.688 x 107.19 um with every signal pin on its crossbar edge, and the crossbar RTL was restructured for timing (a result register was added, so a lookup takes 10 cycles). The slice plan was derived again from both. The die is now 310.392 x 314.55 um (0.987:1), and the crossbar 290.736 x 87.75 um, with strips of about 10 um at each end for the top's own cells. Every one of the 1,176 bank interface pins was placed straight across the channel from its bank pin, read from the bank's placed pins.

The picture at the head of this record now shows this placement, with LVT cells in green, SLVT cells in red and the M5 straps. The keep-out (x 88.8 to 108.8 um, y 34.0 to 54.0 um) is empty. Placement at a target density of 0.62 leaves the north-west and south-east corners free.

The run took 45 minutes with ``NUM_CORES=6``: 3 minutes of floorplan repair and 31 minutes of timing-driven global placement, of which the first repair of the design inside it (4,442 buffers in 1,371 nets, 7% more area) took about 24 minutes on one thread, then 5 minutes of resizing and 5 minutes of detailed placement. Synthesis took 6 minutes.

============================== ===================== ===================== =====================
Figure                         Previous placement    Floorplan             Detailed placement
============================== ===================== ===================== =====================
outline                        250.992 x 96.39 um    290.736 x 87.75 um    290.736 x 87.75 um
cells (taps excluded)          82,307                81,762                81,987
flip-flops                     12,236                12,821                12,821
cell area                      12,088 um2            12,138 um2 with taps  12,419 um2 with taps
utilization (core less         52.8%                 50.0%                 51.1%
keep-out)
SLVT share                     11.1%                 \-                    6.6%
WNS, setup, SS                 -237 ps               +121 ps (before       -191 ps
                                                     the scan swap)
TNS, setup, SS                 -268 ns               0                     -87.2 ns
worst hold slack, FF           +15 ps                \-                    +15 ps
global route overflow          0 (49.9% of tracks)   \-                    0 (48.0% of tracks)
floorplan check                every item passes     scan fails (not       every item passes
                                                     stitched)
============================== ===================== ===================== =====================

The figures come from ``make report LEVEL=sf_xbar STAGE=3_place MODE=func``, run on a copy of ``3_place.odb`` while the clock tree was built in the level's own folder::

    slow setup: worst slack -190.8 ps, tns -87232.1 ps
    fast hold: worst slack 14.7 ps, tns 0.0 ps
    slow hold: worst slack 34.1 ps, tns 0.0 ps

The worst paths run from the port 2 request queue, at the east end, to the command registers of bank 1 and the write-ordering table of bank 1::

    Startpoint: g_port[2].u_queue.local_valid$_SDFF_PN0_
    Endpoint: g_bank[1].u_command.cmd_row[3]$_DFF_P_
       3   23.46   23.68   57.15  478.75 v place17222/Y (BUFx10_ASAP7_75t_L)
       6    4.40   29.07   94.05  572.80 v place17221/Y (BUFx2_ASAP7_75t_L)
       3   17.87  149.23   75.10  917.35 v _103082_/Y (AO21x1_ASAP7_75t_SL)
                                 1029.99   data arrival time
                                 -190.82   slack (VIOLATED)

The path has 24 cells after the launching flip-flop. The selection logic between the port queue and the bank command register is placed west of the keep-out, around x 35 to 90 um, so the signal crosses about 120 um of the crossbar from the east end and comes back. The buffer at x 204 um drives a BUFx2 at x 83 um (94 ps), and one AO21x1 drives a 17.9 fF load with a 149 ps slew. The crossbar is 40 um wider than on the previous die, which adds to the trip from ports 2 and 3. At floorplan the same RTL had +121 ps, so about 310 ps are wire and placement buffering. The floorplan stage figure is measured before the flip-flops become scan flip-flops.

Global routing of this placement, without the clock tree and on a copy of the database, ended with no overflow after extra iterations had cleared a first one (M2 61%, M3 51%, M4 57%, M5 23%, M6 47%, 48.0% of the tracks in all)::

    Total          3184998       1527590           47.96%             0 /  0 /  0

The worst slack is 46 ps better than that of the previous recorded placement (-237 ps), and TNS is a third of it, but the paths still miss by up to 191 ps. Three fixes are open. A wire station on the requests of ports 2 and 3 costs a cycle, and a lookup already takes the full 10 cycles that the specification allows, so it would need a cycle taken out elsewhere. A region constraint could keep the logic shared by the ports at the crossbar's centre. A narrower crossbar with wider strips shortens the trip, at the cost of a taller band and a lower aspect ratio.

Clock tree
----------

``make xbar-cts`` was started with ``NUM_CORES=4`` after placement. The tree itself took 40 seconds and raised the cell area to 13,183 um2 (53% of the core). With propagated clocks the timing repair that follows started from a worst slack of -242 ps on 1,445 endpoints, the worst of them in the write-ordering tables and the request queues::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -241.810 |  -105305.0 |  -143210.0 |   1445 | g_bank\[1\].u_wot.g_entry\[3\].se
     480* |       4 |     440 |       18 |      2 |    18 |    +0.1% | -103.293 |   -49150.0 |   -80483.3 |   1445 | g_port\[1\].u_queue.blo

The repair was still at -103 ps after 480 iterations and 19 minutes, and gained only a few picoseconds per minute at the end, so the run was stopped to leave time for the top. No ``4_cts`` database exists, and the crossbar's abstract for the top was written from ``3_place``.

What is not done
----------------

The figures above are from placement with ideal clocks. Detailed routing has not been run, and the timing repair after the clock tree did not finish.

Placement at a higher target density
====================================

The placements above leave the arbiters beside the keep-out (x 75 to 95 um) and spread the storage of the port 2 and 3 queues from x 44 to 233 um, so the worst path runs from the port 2 queue's logic at x 262 um west to x 83 um and back east to bank 1's command register at x 150 um. The flip-flops carry their module's name, and their centres were read from ``3_place.odb``:

====================== ========== ==============
Flip-flops of          centre x   span in x (um)
====================== ========== ==============
port 0 and 1 queues    25, 32     3 to 98
port 2 and 3 queues    95, 78     40 to 233
bank arbiters          81 to 89   75 to 95
bank commands          137 to 154 17 to 260
write-ordering tables  150 to 173 45 to 263
====================== ========== ==============

At 51% utilization the placer spreads every cluster over the whole core. A second placement from the same floorplan with a target density of 0.80 instead of 0.62 was meant to keep each cluster compact. It placed the same clusters in the same places (arbiters at x 87 to 98 um, port 2 and 3 queues centred at x 98 and 82 um) and came out 16 ps worse::

    Startpoint: g_bank[0].u_wot.step[0][4]$_SDFF_PN0_
    Endpoint: g_bank[3].u_command.cmd_row[2]$_DFF_P_
                               -207.19   slack (VIOLATED)

Every one of the 400 worst endpoints belongs to the grant cycle: the table entries' sets (167), the command registers (88), the tables' last allocation (68) and the queues' window and valid flags (52). With the logic of that cycle filling some 175 um of the crossbar's width, placement cannot shorten its wires much further, so the remedy has to come from the RTL. The density stays at 0.62.

Clock tree and global route
===========================

The clock tree was built on the placement of run xbar-place-3, with the repair after it bounded (300 moves, the worst tenth of the failing endpoints), because an unbounded repair stayed at -98.7 ps from move 660 to move 870 while TNS fell by under 2%. The bounded repair took 22 minutes and left::

    worst slack max -108.90
    worst slack min -46.13
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8302 hold buffers.

Most hold repairs sat on scan inputs. The chains were stitched in placement order, so a chain passes from one clock gate's registers to another's every few flip-flops, and the tree builder balances gated branches against each other only coarsely. The worst of them (``g_bank[2].u_wot.g_entry[5].opcode[1]``, SI, -45.5 ps) did not improve over the last 7,000 moves.

Global routing of that database then overflowed. After two rounds of 30 extra passes it still had about 2,200 overflow, 1,992 of it in one 10 um square at the keep-out's east side, much of it on routing cells inside the keep-out, which have no capacity::

    comment: capacity:0 usage:8 overflow:8
    bbox = (107.1600, 51.8700) - (107.7300, 52.4400) on Layer -

The arbiters sit beside the keep-out (see above), and the hold buffers filled the rows round it. The run was stopped. Two changes answer the causes: the chains are now stitched one clock net at a time, so that neighbours on a chain share a clock gate, and a soft blockage 4 um wide round the keep-out keeps cells off its edges.

Grant cycle from registers
==========================

Every worst endpoint of the placements above belongs to the grant cycle, so the RTL of that cycle was restructured in two steps, each exactly equivalent at the crossbar's ports: a checksum of every crossbar output in every cycle of the twelve bench runs equals that of the previous RTL. Latency stays at 10 cycles, and the bench, coverage (100% of lines and branches) and mutants pass at every step.

The first step holds each queue slot's busy state in flops a cycle ahead, per bank, and chooses the command row from registered selects. The second makes each response port's readiness a register, folds the slice enable into per-slot flags, and gives every queue its own copy of each bank's last granted set. Synthesized and timed without wires at SS, the grant-cycle endpoints gained 60 to 90 ps:

======================== ======== ============ =============
Endpoints (slack, ps)    before   first step   second step
======================== ======== ============ =============
command row, tag         126, 126 125, 132     201, 208
table entry set          185      152          240
queue window, valid      121, 146 121, 140     183, 240
cells                    81,762   82,637       85,195
======================== ======== ============ =============

Both steps were placed on the floorplan with the ring round the keep-out and the chains stitched by clock net:

==================== ================ ================= ================
Figure               xbar-place-3     first step        second step
                                      (xbar-place-5)    (xbar-place-6)
==================== ================ ================= ================
setup WNS, TNS at SS -190.8, -87.2 ns -262.7, -156.9 ns -144.9, -48.9 ns
hold at FF           +14.7            +14.5             +14.7
cells, taps excluded 81,987           85,916            85,582
SLVT share           6.6%             5.9%              7.0%
==================== ================ ================= ================

The first step alone came out worse once placed, with the reservation count in the response side leading (``assign_two`` to ``cmd_row``, 24 cells, a grant select buffered to 47 loads); the second step removed that path. The worst path of the second step is a request input, through the five XOR levels of the address hash into ``blocked_by`` (-144.9 ps), and the grant cycle itself is at -140 ps, from the local copy of the granted set through its compares. A version that stores the new request's compares for every bank and so takes the hash off ``blocked_by`` is exactly equivalent in simulation, and was not placed.

The clock tree on the second step's placement, with the same bounded repair, left -82.8 ps of setup and -6.2 ps of hold at FF, with 993 hold buffers against 8,302 on the chains in placement order::

    [INFO RSZ-0046] Found 807 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 993 hold buffers.
    worst slack max -82.80
    worst slack min -6.20

Global routing of that database overflowed by 16,696 after three rounds of extra passes (1,766 congested routing cells, 2,158 of the overflows on cells inside the keep-out, which have no capacity), against about 2,200 for run xbar-cts-2. Ordered by clock net across the whole crossbar, the two chains had grown from 22 mm to 85 mm of wire, and their long hops run across the band and through the keep-out. The run was stopped, and the chains are now ordered by clock net only inside 5 um tiles along each band: on this placement that gives 36.8 mm of chain and 5,470 hops between clock nets, against 24.3 mm and 9,138 in placement order and 116 mm and 902 ordered across the block. Run xbar-place-7 places the crossbar again with that order.

Run xbar-place-7 placed the second step's RTL again with the chains ordered inside 5 um tiles (36.6 mm of chain). Placed timing is unchanged at -146.5 ps (TNS -48.6 ns), hold +14.8 ps. After the clock tree and the bounded repair it had -79.9 ps of setup and -39.4 ps of hold at FF, with 5,302 hold buffers::

    [INFO RSZ-0032] Inserted 5302 hold buffers.
    worst slack max -79.90
    worst slack min -39.36

Global routing fell from 13,427 overflow after 5 extra passes to 344 after 25, then stayed between 283 and 512 through the second round and the start of the third, most of it again on routing cells inside the keep-out, and the run was stopped:

============================ ============ ============ ============
Global route, extra passes   5            15           25
============================ ============ ============ ============
xbar-cts-3 (85 mm of chain)  24,007       16,696       \-
xbar-cts-4 (37 mm of chain)  13,427       474          344
============================ ============ ============ ============

The crossbar is not routed. Every route between the crossbar's west part (ports 0 and 1, the arbiters) and its east part must pass above or below the keep-out on M2 to M6, since the crossbar may not use M7, and the arbiters sit against the keep-out's west edge. The next placement should keep the shared grant logic east of the keep-out, where the command registers and the tables already are, so that fewer nets cross the keep-out's columns.

Input path off the hash, chains stitched again after the tree
=============================================================

Run xbar-place-8 placed the RTL of commit cece415, in which a new request's matches against every bank's table are kept for one cycle, so that the address hash no longer feeds ``blocked_by``. The change is exactly equivalent at the crossbar's ports (per-cycle checksums of every crossbar output over the twelve bench runs), and the bench, coverage and mutants pass at the top. Placed timing at SS (``make report LEVEL=sf_xbar STAGE=3_place``)::

    slow setup: worst slack -131.8 ps, tns -28820.0 ps
    fast hold: worst slack 14.4 ps, tns 0.0 ps
    cells 89938
    cell area 13220.8 um2, macro area 0.0 um2, core 24699.2 um2
    utilization 53.5%

The worst path is now the grant cycle itself, 22 cells from a queue's copy of the granted set through its compares and the grant into the response port's readiness register::

    0.00 ^ g_port[0].u_queue.granted_set[1][3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    173.27 v place25935/Y (BUFx2_ASAP7_75t_L)        fanout 16
    328.13 v _095671_/Y (OR5x1_ASAP7_75t_L)
    752.28 v place17929/Y (BUFx5_ASAP7_75t_L)        fanout 17
    957.01 ^ g_response[0].u_response.ready_local$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)

Against xbar-place-7 the worst slack gained 14.7 ps and TNS fell by 41%.

After the tree, the build stitched the chains once more, before the hold repair, with the flops of each 5 um tile ordered from the latest clock arrival to the earliest, and freed the platform's delay cells (HB1xp67 to HB4xp67) for the hold repair. Only the hop from one tile into the next could then be clocked late::

    [INFO FLW-0963] restitch: 13441 flops, 940 hops clocked later than their source (13334 ps in all), 243 buffers removed
    [INFO RSZ-0046] Found 6627 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6162 hold buffers.
    worst slack max -76.61
    worst slack min -18.50

The hold misses were not skew. Almost every scan input failed by a few picoseconds against the 10 ps margin, because the hop from a neighbour's QN to SI is too short to meet the scan input's hold time with the 8 ps uncertainty, and the repair put one HB4xp67 on each. Global routing then overflowed far more than in run xbar-cts-4, and it was stopped in its second round:

============================ ======== ======== ======== ======== ========
Global route, extra passes   5        10       15       20       25
============================ ======== ======== ======== ======== ========
xbar-cts-4                   13,427   \-       474      \-       344
xbar-cts-5 (this run)        13,597   11,010   9,577    9,113    8,507
============================ ======== ======== ======== ======== ========

Of the 2,440 congested routing cells after 25 passes, 1,182 lie inside the keep-out (capacity 0), and nearly all the rest within 20 um of it (x 80 to 140 um, y 20 to 80 um). Ordered by arrival inside a tile, the chain's hops no longer join neighbours, so the chains are longer. The chain length after the second stitching was not measured. The second stitching was dropped, and the delay cells stay free for the hold repair. On the clock-tree database of this run, 1,560 signal and clock nets had pins on both sides of the keep-out's columns, 288 of them with every pin inside its rows, so that they must detour round it.

The next placement (xbar-place-9) widens the soft ring round the keep-out from 4 to 10 um, so that the routes that detour round it find free tracks.

Run xbar-place-9 placed the same RTL with the soft ring round the keep-out widened from 4 to 10 um, and without the second stitching. The ring cost 86 ps of placed slack, since the cells that it pushed out lengthened the grant cycle, and it did not relieve global routing::

    slow setup: worst slack -218.0 ps, tns -50577.1 ps
    [INFO RSZ-0046] Found 5349 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5102 hold buffers.
    worst slack max -78.56
    worst slack min -7.14

Global routing stayed between 17,068 and 17,575 overflow from the 10th to the 25th extra pass (xbar-cts-6), and was stopped in its second round. The 1,045 congested routing cells with no capacity still lie inside the keep-out (x 88 to 108 um, y 32 to 52 um). The nets routed through them are mostly not nets that must pass the keep-out: of the 205 nets named there after 25 passes, 99 have every pin inside the keep-out's rows, and most of the others have every pin above it (y 54 to 86 um) and dip into it to escape the congestion above. The band within about 30 um of the keep-out, above and below it, is over capacity, and a 10 um ring does not reach it. The ring is back at 4 um.

Without the second stitching, 5,349 scan and data inputs missed hold after the tree, against 6,627 with it, so the second stitching itself added about 1,300 hold misses.

The picture of the clock-tree database of run xbar-cts-5 is ``runs/img/sf_xbar_4_cts.png`` (``make image LEVEL=sf_xbar STAGE=4_cts``).

Placement regions by port side
==============================

Two placements of xbar-place-8's netlist tested whether hard placement regions on the flip-flops, which keep each port's queue and response logic on its own side, shorten the grant cycle and take traffic off the keep-out's columns (runs xbar-region-a and xbar-region-b, from the same ``3_2_place_iop.odb``). The regions used one row in three, so that the free logic could sit between them. Region a put the flops of port 0 and 1 queues and responses west of the ring (x 1.1 to 84.8 um) and those of ports 2 and 3 east of x 190 um. Region b added a box for each bank's command registers beside the bank's pins. Both needed a larger legalization window (``-max_displacement {3000 100}``), since the first try failed with ``DPL-0017``, and b's first try, with 24 x 24 um boxes, diverged (``GPL-0307``).

Both came out worse on every count. The global route figures are from one pass without overflow repair and before the tree, so they compare the three placements only:

============================= ================ ================= =================
Figure                        xbar-place-8     xbar-region-a     xbar-region-b
============================= ================ ================= =================
setup WNS, TNS at SS          -131.8, -28.8 ns -359.7, -121.2 ns -324.1, -165.9 ns
hold at FF                    +14.4            +14.7             +14.8
global route overflow         13,997           24,848            16,522
of it in the keep-out columns 8,494            12,711            9,173
global route wire             1.19 m           1.26 m            1.30 m
============================= ================ ================= =================

The grant cycle reads all four port queues, so with the queues at both ends its worst path runs from a west queue out to the east queues at x 256 um and back (550 um of wire in a, against 278 um in xbar-place-8). Regions by port side are not pursued.

Global routing with less derating
=================================

The platform derates the routing layers by 26 to 32% for global routing. On a copy of the clock-tree database of run xbar-cts-6, a global route with every layer from M2 to M6 derated by 10% instead (``set_global_routing_layer_adjustment``, 30 passes allowed, run xbar-grt-exp) ended with no overflow in its final count, after 9 min 21 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              716979        489543           68.28%             0 /  0 /  0
    M3             1011360        481199           47.58%             0 /  0 /  0
    M4              750911        486066           64.73%             0 /  0 /  0
    M5              715061        112741           15.77%             0 /  0 /  0
    M6              528994        258819           48.93%             0 /  0 /  0
    Total          3723305       1828368           49.11%             0 /  0 /  0

Its report after 25 passes still named 37 routing cells with 2,119 overflow, 34 of them inside the keep-out at its east edge (x 106 to 108 um, y 34 to 37 um). The horizontal layers (M2, M4, M6) carry the crossbar's west-to-east traffic and fill first, while M5 stays at 16%. The crossbar's flow now sets this adjustment ahead of global routing (``flow/sf_xbar/route.tcl``). Whether detailed routing realizes the M2 and M4 usage that it implies has not been tried.

Grant cycle, third restructure
==============================

Three further versions of the crossbar RTL were written and placed on the present floorplan (runs xbar-r3-v2, xbar-r3-v3 and xbar-r3-v4, ``make xbar-place`` and ``make report`` in a separate checkout). Each is exactly equivalent at the crossbar's ports (per-cycle checksums over the twelve bench runs equal), and the bench, coverage and mutants pass at the top on v4 (latency 10, failover 16, 2.736 requests per cycle). Version v2 registered each slot's match against every port's candidate ahead of the grant. Version v3 added registered candidates, the repeat-set check inside each arbiter, the response readiness selected last and a registered table free flag. Version v4 keeps only the new slot's blocking from kept matches and the registered free flag. Placed at SS:

===================== ============ ========= ========= =========
Worst slack (ps)      xbar-place-8 v2        v3        v4
===================== ============ ========= ========= =========
WNS                   -131.8       -236.7    -179.0    -260.4
TNS (ns)              -28.8        -62.6     -56.1     -48.5
response readiness    -131.8       -173.3    -179.0    -218.1
command tag           -110.9       -236.7    -141.7    -143.0
queue window          -123.9       -125.2    -152.1    -260.4
blocked_other         -97.7        +27.6     +7.6      +3.6
===================== ============ ========= ========= =========

None gained. In v2 the candidates' broadcast to every queue spread the grant nets over 141 um (78 um before), and their buffer tree took 365 ps. Each version was placed once, and v4 differs from xbar-place-8 only off its worst path yet came out 130 ps worse, so differences of about 100 ps between single placements are placement variance. None of the three is in the RTL. Synthesized and timed without wires, every group of the grant cycle has about +200 ps, so the cycle is bound by the wire across the crossbar: it gathers all four port queues, which sit at both ends, into one grant.

Global route without overflow (xbar-grt-1)
==========================================

The crossbar was built again from synthesis to global routing on the committed flow (ring of 4 um, delay cells free for the hold repair, 10% derating on M2 to M6). Placement repeated xbar-place-8 exactly (-131.8 ps, TNS -28.8 ns). After the tree (xbar-cts-7) setup was -77.0 ps and hold -3.0 ps, with 5,328 hold buffers. Global routing then converged without overflow, its first time on the crossbar after a clock tree::

    M2              716841        486229           67.83%             0 /  0 /  0
    M4              750911        478090           63.67%             0 /  0 /  0
    M5              715061        108281           15.14%             0 /  0 /  0
    M6              528994        245074           46.33%             0 /  0 /  0
    Total          3723167       1804893           48.48%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:10:21

The bounded repair on global-route parasitics that follows left setup at -87.6 ps (1,640 endpoints, TNS -50.3 ns) and hold at -8.7 ps on a scan input, after 1,044 more hold buffers; the incremental global route after it had no overflow either. Setup is still far from met, so detailed routing was not started.

Placement of the present RTL (xbar-place-10)
============================================

The crossbar was placed again from synthesis on the RTL of commit 12a5265, whose queue copies the kept matches per bank (exactly equivalent to commit cece415, but 232 fewer cell instances out of synthesis), on the committed flow (``make xbar-place NUM_CORES=6``). ``make report LEVEL=sf_xbar STAGE=3_place MODE=func``::

    slow setup: worst slack -250.7 ps, tns -55407.1 ps
    fast hold: worst slack 14.9 ps, tns 0.0 ps
    cell area 13106.6 um2, macro area 0.0 um2, core 24699.2 um2
    utilization 53.1%

.. image:: img/sf_xbar_place10.png

The worst path is the grant cycle again, from a port queue's granted-valid register through 22 cells to a bank command register (``g_port[3].u_queue.granted_valid[2]`` to ``g_bank[2].u_command.cmd_row[6]``), with three buffer trees on the way (fanouts of 10). Against -131.8 ps for the netlist of commit cece415 (xbar-place-8), this is within the spread of single placements seen before (about 100 ps), and it is the figure of the present RTL. The crossbar's placed-setup item stays open with both figures.

Its tree (xbar-cts-8, ``make xbar-cts NUM_CORES=6``) added 5,154 hold buffers, and the repair after it ended at -101.65 ps of setup and -34.73 ps of hold in the flow's own view (scan enable free, both corners in one session). Under the sign-off constraints (``REPORT_CLOCK_TREE_BUILT=1 make report LEVEL=sf_xbar STAGE=4_cts MODE=func``, propagated clocks, placement parasitics)::

    slow setup: worst slack -102.5 ps, tns -29547.2 ps
    fast hold: worst slack -34.7 ps, tns -708.3 ps
    slow hold: worst slack -19.9 ps, tns -45.9 ps

The worst setup path ends at the ``cmd_tag`` output port, against the crossbar's command budget; the worst hold path runs from a port queue's slot address into the configuration request register. Global and detailed routing of this database have not been run.

Global routing of that database (xbar-grt-2, ``make sf_xbar.grt NUM_CORES=6``) had no overflow, at 49.25% of the tracks (M2 68.1%, M3 50.1%, M4 63.8%, M5 16.6%, M6 45.6%; 1.29 m of wire). The repair after it ended its setup part at -90.1 ps (1,433 endpoints, the ``cmd_tag`` output port) and was in its hold part (-65.9 ps on a scan input) when this was landed; the run stops with the session, and its result is not recorded.
