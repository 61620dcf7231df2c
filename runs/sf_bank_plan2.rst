Bank partition: floorplan of the second plan on the first-pass netlist
======================================================================

The floorplan of the second plan (derived in the bank's physical design document, section Floorplan of the second plan) was built on the first-pass RTL, since the second plan's RTL is not written yet. Each run was ``make bank-place NUM_CORES=4`` and ``make report STAGE=3_place``, with ``scripts/sram_cuts.tcl`` on the placed database. The last run also went through ``make bank-cts`` and ``make sf_bank.do-5_1_grt``. With 1,366.6 um\ :sup:`2` of cells the outline measures 46.9% at floorplan and 47.2% as placed, below the 53% target, which the second plan's logic fills. The floorplan check fails utilization for that reason and passes pins, layers, macros and scan.

A net that spans an SRAM column has pins on both sides of it. "Above the band" counts those whose pins all lie above the band, which the router has to take down one channel, along the band and up another, while the placement estimate draws them straight across the SRAMs.

=================== ============================================================ ========== =======================
Run                 Floorplan                                                    Setup (ps) Spanning above the band
=================== ============================================================ ========== =======================
bank-plan2-1        columns and channels, no blockage                            +41.4      321, 323, 256, 126
bank-plan2-2        soft blockages over both channels                            -93.6      126, 128, 147, 298
bank-plan2-3        and mouth buffers after global placement                     -181.3     52, 54, 76, 142
bank-plan2-4        mouth buffers fixed through global placement                 +61.0      0, 0, 6, 70
bank-plan2-5        wiring only above the band, open side included               +58.5      0, 0, 0, 0
bank-plan2-6        the clock kept off the mouth buffers, through global route   +47.8      0, 0, 0, 0
=================== ============================================================ ========== =======================

The four counts are for the columns of ways 1 and 6, 2 and 7, 3 and 8, and 4 and 9. Setup is at SS with placement parasitics and ideal clocks, and every worst path is a ``cmd_*`` input to an SRAM's write data.

In bank-plan2-1 the placer put the compares, the way select and the update logic into the channel of ways 2, 3, 7 and 8, up to the middle of the upper row, since that channel lies at the centre of the ten ways. The read data of the other six ways then ran across two SRAM columns in the estimate. Soft blockages over the channels (bank-plan2-2) moved that logic into the band, but the write data, row and write enable, each a net to all ten SRAMs, were buffered by timing-driven global placement along trees drawn across the SRAMs, with buffers legalized as far out as x 150 um:

::

     2   22.77  148.78   69.35  587.91 ^ _12394_/Y (AND2x2_ASAP7_75t_L)
     1   13.68   65.66  105.83  693.74 ^ place1873/Y (BUFx3_ASAP7_75t_L)
     3   15.45   25.22   52.34  746.08 ^ wire2180/Y (BUFx12f_ASAP7_75t_L)
     3   17.07   29.67   40.41  786.49 ^ wire2179/Y (BUFx12_ASAP7_75t_L)
     2   28.32  125.59   61.65  848.14 ^ place1871/Y (BUFx3_ASAP7_75t_L)
                154.28   57.43  905.57 ^ g_way[0].u_way.u_sram.u_ram/wd_in[45] (fakeram_256x64)

A buffer for each channel at its mouth, inserted after global placement (bank-plan2-3), came behind those trees and made the path longer. Inserted before global placement, with the nets behind it kept from the placer's buffer removal and the buffers fixed in the rows below each mouth (bank-plan2-4), it left the rest of each net in the band, and the path met timing. That run still had the decoders of ways 2 and 3 placed beside way 4 above the band, so the open side east of ways 4 and 9 became wiring only as well (bank-plan2-5). The first mouth-buffer runs also split the clock net, whose SRAM pins the LEF declares as signal pins, so the SRAMs' clock hung from a mouth buffer before the tree was built. The clock is now left to the tree (bank-plan2-6), and each SRAM's clock buffer hangs from a leaf of the tree (227 to 248 ps against a register mean of 241 ps at SS).

Run bank-plan2-6 (``runs/img/sf_bank_place.png``) gave these figures.

========================================== ==================== ===================================
Figure                                     Value                Stage
========================================== ==================== ===================================
setup WNS, TNS at SS                       +47.8 ps, 0          placement, ideal clock
hold WNS at FF                             +15.4 ps             placement, ideal clock
setup and hold after the tree's repair     +37.5 ps, +10.1 ps   clock tree
setup before and after the repair          +1.8 ps, +36.3 ps    global route
global-route overflow                      0 (M2 to M5)         global route
layer usage                                M2 14.9%, M3 24.0%,  global route
                                           M4 19.7%, M5 8.4%
worst SRAM read to read register           +169.0 ps            placement, ideal clock
                                           +188.7 ps            global route, built tree
worst read register to ``u_match``         +199.9 ps            placement, ideal clock
                                           +208.7 ps            global route, built tree
nets at a channel's mouth                  333, 333             ways 0, 1, 5, 6 and ways 2, 3, 7, 8
nets at the open side's foot               203                  ways 4 and 9
nets across the band, worst cut            314                  under ways 2 and 7
cells, area                                10,970, 1,366.6 um2  placement
========================================== ==================== ===================================

The worst read path runs from way 2 (upper row) down its channel into the SEC-DED decoder in the band; its read net carries 17.2 fF. The flow's own report after global routing gives the clock slack as +36.3 ps. Global routing with its repair took 2 min 21 s, against 12 to 16 minutes on the first pass's floorplan, and the placement from floorplan to detailed placement about 2 minutes.

Not run: detailed routing, extraction and every sign-off check, so no figure here rests on routed wires. The SRAM's view is typical only, and its read delay does not depend on the load, so the long read nets down the channels cost only their wire delay in these figures, which are estimates.
