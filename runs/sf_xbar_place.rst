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
