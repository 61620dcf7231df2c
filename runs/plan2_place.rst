Second plan: first placement of every level
===========================================

The second plan's RTL (commit 843e8ce) was placed at every level on the slice plan of commit b139e36 (329.4 x 297.27 um, banks of 159.192 x 117.99 um, a 48.0 um crossbar band), each with ``NUM_CORES=4``. Timing is at SS for setup and FF for hold, from placement parasitics with ideal clocks, under each level's ``func.sdc``.

================== =============================================== ========== ============ ========== ==========
Run                Command                                         WNS (ps)   TNS (ps)     Hold (ps)  Overflow
================== =============================================== ========== ============ ========== ==========
bank-v2-place-1    ``make bank-place``, command budget 250 ps      -58.4      -9,359       +15.3      \-
bank-v2-place-2    the same after the write data fix, budget 150   +15.1      0            +15.4      \-
bank-v2-grt-1      ``make bank-cts``, ``make sf_bank.do-5_1_grt``  \-         \-           \-         7,832
xbar-plan2-place-1 ``make xbar-place``                             -142.4     -46,021      +12.7      \-
top-v2-place-1     ``make top-place`` on the placed views          -52.8      -277         \-         \-
================== =============================================== ========== ============ ========== ==========

Bank. The first placement missed on the write path from ``cmd_kind[0]`` through the command decode, the write buffer's read mux and the injection XOR to an SRAM's ``wd_in``:

::

    250.00  250.00 ^ input external delay
     53.12  304.40 ^ input246/Y (BUFx2_ASAP7_75t_L)
     55.86  360.26 v _17563_/Y (NOR2x1_ASAP7_75t_L)
     ...
     85.82  800.68 v channel_feed_179181/Y (BUFx4f_ASAP7_75t_L)
     69.72  870.40 v g_way[1].u_way.u_sram.u_ram/wd_in[63] (fakeram_256x64)
    -58.40   slack (VIOLATED)

The buffer's read mux is now steered by ``cmd_entry`` alone and ``cmd_kind[0]`` picks between the buffer and the mirror link last. The command and mirror link inputs get 150 ps instead of 250 ps, since the crossbar's command and link registers stand across the 6 um channel from the bank's pins, and the crossbar's outputs 700 ps instead of 580 ps. The bank then placed at +15.1 ps, its worst path from an answer slot to ``res_answer_flit``. No net crosses an SRAM column above the logic band (``scripts/sram_cuts.tcl``).

Global routing of the bank (bank-v2-grt-1) ended with congestion after 30 extra iterations:

::

    M2              309188        119228           38.56%             4 /  1 / 5977
    M3              368500        188034           51.03%             1 /  3 / 348
    M4              309420        114338           36.95%             5 /  0 / 1472
    M5              328708         67560           20.55%             1 /  1 / 35
    [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow, 2,064 lies in the logic band at x 40 to 80 um, all horizontal, under SRAM columns 1 and 2, which stand back to back with no channel between them. The other 5,768 lies above the band over the same columns, where the SRAMs leave no horizontal track, on nets whose pins all lie in the band (write data from the channel-feed buffers, read data from channel A, mirror link inputs), which the router pushed out of the full band. The crossings that ``scripts/sram_cuts.tcl`` counts through the band under columns 1 to 4 are 526, 605, 455 and 305 nets, against 1,501 band tracks, where the first-pass netlist on the same floorplan had 190, 314, 145 and 73.

Crossbar. The crossbar's cells and taps take 6,813 um\ :sup:`2` at floorplan, 49.8% of the band's core less the keep-out. The worst paths run from the banks' head answers (``res_answer_valid``, 280 ps input delay) through about 350 ps of round-robin and credit select into the response switch registers, from command registers placed far from their pins against the 700 ps output delay (``cmd_row`` reaches its pin through three buffers at 246 ps), and from ``slice_enable`` through the queues' window logic into the offer registers (-82.8 ps). The grant cycle from the offer registers to the command registers is not among the worst paths. The crossbar's own record of the second plan follows its fixes.

Top. The top placed on the views of the two placed partitions. Its worst path is ``rst_n`` (355 ps input delay, south edge) to the request port registers at the east end, which are held in reset while the pin is low so that the control outputs drop at the first edge of reset. Hold at placement reads the partitions' views with ideal clocks at the top and is not judged before the top's clock tree.

The top was placed again (top-v2-place-2) on the final outline, 329.4 x 305.91 um, with the views of bank-v2-grt-6's tree (``4_cts``) and of xbar-plan2-place-5 (``3_place``, no tree). Its own paths read -32.8 ps at SS, again from ``rst_n`` to port 3's credit register, and its outputs +21.9 ps (``err_irq``). The paths between partitions read -159.9 ps, from a bank's head answer into the crossbar, where the crossbar's view, having no tree, subtracts 326 ps of clock delay from the required time. Those paths are judged only once both partitions' views carry their trees.

.. image:: img/barcoo_sf_plan2_place.png

The picture is top-v2-place-2 (``make image LEVEL=barcoo_sf STAGE=3_place``): the top's own cells stand in the strips at the band's ends and in the channels.

Not run: clock tree and global route of the top, detailed routing at any level, and every sign-off check on a layout.
