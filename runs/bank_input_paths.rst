Bank input paths to the SRAM pins
=================================

After the injection replacement fix, the placed bank (``make bank-place``, then ``make report LEVEL=sf_bank STAGE=3_place MODE=func``) missed setup at SS on 165 SRAM inputs:

::

    slow setup: worst slack -23.5 ps, tns -145.5 ps

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_way[2].u_way.u_sram.u_ram
                        250.00  250.00 v input external delay
        31   21.85   50.06   54.53  493.81 v place1792/Y (BUFx5_ASAP7_75t_L)
         3   36.87  240.44  101.90  698.42 ^ _13208_/Y (AND2x2_ASAP7_75t_L)
                                835.51   data arrival time
                                -23.51   slack (VIOLATED)

The reset input reached the SRAM address and data pins through the sweep select (``rst_n & ~res_init_done``) and the command accept term, and the row bit that selects the mirror copy reached the data pins through the injection decoder. Two RTL changes followed. The sweep select now comes from the init-done register alone, so that the sweep also writes row 0 while reset is held, which is harmless because the sweep then clears every row. The injection masks are decoded when they are armed and kept in two 64-bit registers, so that a write sees only a 2:1 mux and an AND in front of its XOR.

========================= ============ ============
Figure                    Before       After
========================= ============ ============
setup WNS, SS             -23.5 ps     +14.6 ps
setup TNS, SS             -145.5 ps    0
hold, FF                  +15.4 ps     +15.5 ps
========================= ============ ============

The bench passed all twelve runs after each change. Both runs used the 138.5 x 115.8 um floorplan of the first bank record, before the bank was reshaped for the die's aspect ratio.
