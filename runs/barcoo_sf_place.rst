Top, first placement
====================

The first placement of ``barcoo_sf``, with the four banks and the crossbar as fixed abstracts, the keep-out, the pin plan, the M8 and M9 mesh, and the top's two own scan chains. The bank abstract comes from a placement of the bank's current RTL (ten ways, 139.428 x 113.67 um), the crossbar abstract from the crossbar's first placement. Clocks are ideal.

.. image:: img/barcoo_sf_place.png

The picture shows the placement density: the five partitions full, and the top's own cells in the west and east strips beside their port pins and in the channel between the lower banks.

Problems and fixes
------------------

The top reads the RTL of the partitions only for their ports. Read in full and black-boxed, the slang front end left a loop index of the partition's RTL on the instance as a parameter, and the hierarchy pass stopped::

    ERROR: Module `sf_bank' referenced in module `barcoo_sf' in cell `u_bank3' does not have a parameter named 'w'.

The flow now cuts each partition's port list out of its RTL and reads that instead.

Timing-driven global placement stopped in its rebuffering of a port net that runs between the partitions::

    [CRITICAL RSZ-2008] buffering pin input268/Y: wire step options empty

The top has about 2,200 cells of its own, so its global placement runs without timing. The stock scan stitching chains every scan flop over all eight ``scan_in`` ports, which would join the top's flops to the chains of the partitions, so the run used a copy of it that stitches only chains 6 and 7.

The die changed twice during the session, as the bank outline grew from 140 x 104 um to 146.394 x 106.92 um and then to 139.428 x 113.67 um. Each change moves the keep-out and the bank pins, so the crossbar had to be placed again.

Results
-------

=========================================== ====================================
Figure                                      Value
=========================================== ====================================
top cells, own (taps excluded)              2,172, of which 574 scan flops
SLVT share of the top's own cells           41%
floorplan check                             every item passes
channels                                    11.328, 6.138 and 6.282 um
global route overflow                       0 (2.3% of the tracks)
setup, request ports to registers, SS       +9 ps
setup, ``scan_en`` to the scan enables, SS  -83 ps (the flow leaves it free)
setup, ``err_irq``, SS                      -28 ps
setup, register to register, SS             +352 ps
hold, top's own paths, FF                   +1.4 ps
run time (synthesis to placement)           2 minutes 31 seconds
=========================================== ====================================

The paths into and out of the partitions are not meaningful yet. The crossbar abstract was written from a placement without a clock tree, where the clock net drives 11,780 flip-flops unbuffered, so its timing model carries a clock insertion delay of 1,640 ps and a setup time of 965 ps::

    862.0 ^ u_xbar/clk (sf_xbar)
   -1639.6 -777.6   macro clock tree delay
    -965.2 -1742.8   library setup time
   -1824.8   slack (VIOLATED)

The whole-design figures (WNS -1,866 ps, worst hold -1,792 ps) come from these arcs. The abstracts have to be written from a database with a clock tree (``4_cts`` at the earliest) before the top can be timed.

``err_irq`` misses by 28 ps because its register sits with the configuration block in the west strip and its pin in the channel between the lower banks, about 150 um away, and the wire is not yet buffered. It is for timing repair after the clock tree, like the scan enable, whose net reaches all 574 scan flops and is buffered only then.

What is not done
----------------

The clock tree, timing repair, routing and the grid's drop have not been run. The 41% SLVT share of the top's own cells is above the 35% of the specification on its own, although the slice as a whole, with the crossbar at 11%, is below it. The banks' pin positions in the crossbar follow the bank's placement at the time, and nothing yet checks that the pins of the two sides still face each other after either is placed again.
