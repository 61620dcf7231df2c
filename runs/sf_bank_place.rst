Bank partition: first synthesis, floorplan and placement
========================================================

The bank (``WAYS`` = 10) was built with ``make bank-synth``, ``make bank-floorplan`` and ``make bank-place`` on 4 threads, through ORFS stages 1 to 3_5, and timed with ``make report STAGE=3_place``, which reads the database under ``flow/sf_bank/func.sdc`` (``scan_en`` held at 0) at the slow and fast corners with placement parasitics and ideal clocks. The clock tree (``make bank-cts``) and global routing (``make sf_bank.do-5_1_grt``) were run as well, to check the floorplan ahead of the next stages. Three floorplans were placed, the last of which stands.

Run times
---------

================================= ==========
Stage                             Time
================================= ==========
synthesis (1_1 to 1_synth)        44 s
floorplan (2_1 to 2_4)            50 s
placement (3_1 to 3_5)            2 min 10 s
clock tree (4_1)                  1 min 46 s
global route, first floorplan     34 min
global route, last floorplan      12 min 41 s
================================= ==========

Synthesis
---------

Synthesis at the slow corner, flat, with LVT first and SLVT allowed, gave 7,724 standard cells (1,110.9 um2) and the 10 SRAMs. 1,043 cells (13.5%) were SLVT.

=============================== ======= ============
Cells                           Count   Area (um2)
=============================== ======= ============
xor, xnor                       2,613   419.3
flip-flops (DFFHQNx1)           1,108   323.1
nand, nor, and, or, majority    1,866   168.3
and-or, or-and                  1,263   147.4
inverters                       551     24.2
buffers                         308     24.9
clock gates (ICGx1)             14      3.7
tie                             1       0.0
=============================== ======= ============

Input budget
------------

The first placement missed setup by 63 ps, in 165 endpoints, all of them SRAM inputs:

::

    Startpoint: cmd_row[7] (input port clocked by clk)
    Endpoint: g_way[9].u_way.u_sram.u_ram
                            300.00  300.00 ^ input external delay
         3   34.14  222.26   98.31  743.72 ^ _12320_/Y (AND2x2_ASAP7_75t_L)
         4   30.07   35.57  109.29  853.00 ^ place1466/Y (BUFx24_ASAP7_75t_L)
                                   -63.22   slack (VIOLATED)

The path runs from ``cmd_row[7]`` through the error-injection mask and the write-data gate to ``wd_in`` of all ten SRAMs. Register-to-register paths and outputs had slack. The 300 ps input budget of the first constraints was set before the crossbar's side of the path was derived. That side is a register's clock to output, one buffer and at most 40 um of wire, about 125 ps, so the budget of ``cmd_*`` and ``rst_n`` became 250 ps, which still leaves the crossbar 223 ps. The placement then met setup (+1.0 ps). The injection mask is decoded from ``cmd_row[7]`` in the same cycle as the write. A mask for each copy decoded when the injection is armed would take about four gate levels off this path. That is a change of the RTL, and it is not made here.

Row gap
-------

The first floorplan (146.394 x 106.92 um) stacked the SRAM rows 1.2 um apart. Its placement met timing, but global routing after the clock tree ended with 24,067 overflows after 30 extra iterations in 34 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              233615         97821           41.87%             9 /  2 / 14986
    M3              296175        121877           41.15%             2 / 12 / 7266
    M4              226281         42537           18.80%             5 /  1 / 1135
    M5              216110         31265           14.47%             1 /  9 / 680
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lay over an SRAM, on tiles with no horizontal capacity (``capacity:0 usage:2``). The SRAMs block M2 and M4, and the bank has no horizontal layer above them, so the read data of the first two channels could reach the match logic east of the lower row only through the band below it, and the router sent several hundred nets across the SRAMs instead. The outer rails of that floorplan also lay half outside the die (GRT-0041), since core and die coincided.

The second floorplan put the rows 7.68 um apart, with the core 0.54 um and 0.27 um inside the die. Overflow fell to 380 to 540 in the extra passes, now around the junction of the second channel with the gap, and global routing had not finished after 200 passes (stopped). The third floorplan puts the rows 9.84 um apart. Global routing ended after 118 extra passes in 12 minutes 41 seconds with 28 overflows, still GRT-0116 but none over an SRAM, one track each where the first and second channels turn east into the gap (x 31 to 34 um and 77 um, y 63 to 73 um):

::

    M2              243621         62254           25.55%             1 /  0 /  9
    M3              307584         96323           31.32%             0 /  1 /  1
    M4              234606         46077           19.64%             1 /  0 / 18
    M5              224392         41115           18.32%             0 /  0 /  0
    Total          1010203        245769           24.33%             2 /  1 / 28
 The wider gap makes the upper row of three pairs set the width, so utilization is 52.3% at the floorplan instead of 53%. The outline is 138.456 x 115.83 um.

Results
-------

======================================== ================= ================= =================
Figure                                   rows 1.2 um apart rows 7.68 um      rows 9.84 um
======================================== ================= ================= =================
outline (um)                             146.394 x 106.92  139.428 x 113.67  138.456 x 115.83
standard cells at synthesis              7,682             7,724             7,724
utilization at the floorplan             53.0%             52.9%             52.3%
cells as placed, taps included           11,003            10,805            10,800
taps and end caps                        2,762             2,482             2,518
cell area as placed, taps included (um2) 1,328.2           1,324.5           1,323.2
utilization as placed                    53.4%             53.3%             52.7%
flip-flops (all SDFH), clock gates       1,108, 14         1,108, 14         1,108, 14
SLVT share as placed, of all cells       10.7%             7.4%              7.4%
setup WNS, TNS at SS, placed (ps)        +1.0, 0           -8.3, -46.0       -0.6, -0.6
hold WNS at FF, placed, ideal (ps)       +15.5             +15.4             +15.3
scan chain length (um)                   2,381             2,648             2,535
global placement congestion (weighted)   1.249             1.241             1.223
global route overflow, 15th extra pass   16,206            542               73
global route overflow, final             24,067            stopped at 200    28 after 118
======================================== ================= ================= =================

The RTL changed between the first and the second floorplan (a ``cfg_inject_load`` port was added), which accounts for the different cell counts. No placement has a slew, capacitance or fanout violation or a placement violation. The worst path of each is the write-data path above. The SLVT share of the last placement is 9.6% of the cells other than taps.

After the clock tree of the last floorplan, timed the same way with the built tree, setup is -0.2 ps and hold at FF +10.0 ps, with 11,278 cells, 165 of them hold buffers, and 7.8% SLVT.

The early sign-off run on the last placement, ``signoff run signoff/sf_bank.toml --early build/sf_bank/3_place.odb --out build/sf_bank_signoff/early``, gave SIGNOFF PARTIAL with lock, placement (taps of 8,282 cells), constrained (19 items), exceptions (3) and sdc (20) passed, and 6,238 timed endpoints.

Clock tree
----------

The first clock tree hung each SRAM clock pin straight on the nearest leaf of the ungated register tree. That leaf lay in the south-east, up to 100 um from the SRAMs, and one leaf drove six of them:

::

    23  192.65   24.95   39.06  281.45 ^ clkbuf_2_3__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
               1204.24  534.07  815.51 ^ g_way[1].u_way.u_sram.u_ram/clk (fakeram_256x64)

The SRAMs were clocked up to 585 ps against a register mean of 274 ps, and repair ended at -347 ps setup and -400 ps hold. ``repair_clock_nets`` found only one long wire. Each SRAM now gets a buffer beside its clock pin, fed from the nearest ungated net that clocks flip-flops or clock gates, with buffers added in front until it is clocked within 15 ps of the mean. On the last floorplan the SRAMs arrive at 267 to 280 ps against a mean of 278 ps, and the flow's repair ends at +0.2 ps setup and +10.0 ps hold.

Not checked
-----------

Detailed routing, extraction and every sign-off check beyond the early one were not run. The timing above uses placement parasitics, and the SRAM timing is its typical view with a 10% derate, so all figures are estimates. Mode shift was timed on the last placement only (setup +6,360 ps, hold at FF +16.1 ps, ideal clock). The scan chain was not simulated.

Reshaped outline for the 1.1:1 die
----------------------------------

With the crossbar at about 24,000 um2 of core, the 138.5 x 115.8 um bank made the die 290 x 336 um (0.86:1). The bank was therefore redrawn lower and wider, with the SRAMs in two rows of five against the north-west corner (two facing pairs and a single mirrored SRAM facing the control logic in each row), the control logic along the east side and the south edge, and the pins at the east end of the south edge. The outline is derived in the bank's physical design document (section Outline) from the placement of the current RTL on the previous outline: 1,373.7 um2 of standard cells and taps and 7,022.4 um2 of SRAMs give 15,841.7 um2 of core at 53%. Each run below was ``make bank-place NUM_CORES=4``, ``make report`` in modes func and shift, ``make bank-cts`` and ``make sf_bank.do-5_1_grt``.

The first outline was 159.192 x 100.71 um, the size the top asked for, with the rows 9.84 um apart as before and a 6.21 um band below the lower row. It placed and built its clock tree with timing met within the target, but global routing did not converge:

::

    violation type: Horizontal congestion
        srcs: net:_01115_
        comment: capacity:0 usage:1 overflow:1
        bbox = (95.1900, 25.6500) - (95.7600, 26.2200) on Layer -

The congestion report after 20 extra passes lists 19,633 overflow, 18,615 of it on tiles over an SRAM. Summed across x = 95.2 um, in the east SRAM column, the horizontal overflow is 71, about 40 over the upper row and 31 over the lower row, while the gap and the band are at capacity.

The SRAMs block M2 and M4, so every net between the channels and the control logic has to cross the east SRAM column (x 74.7 to 108.2 um) in the gap or in the band. 416 nets crossed it as placed (370 on the final outline), against about 480 derated horizontal tracks in the 16.05 um that a 100 um core leaves beside two 42 um SRAMs, before the local wiring of the cells placed in the gap and band. Routing was stopped after about 50 extra passes. The previous outline had 31 um of gap and band beside its lower row of two pairs, which is why the same logic came within 28 overflow there.

The shortfall of about 70 tracks across the column, some 40 in the gap and 30 in the band, is about 2.4 um of height, more where the channels turn into the gap. The rows were moved to 14.16 um apart and the band to 8.37 um, 6.48 um (three SRAM grid steps, about 190 tracks) more in all. At 53% the bank is then 149.688 x 107.19 um.

On the final outline the gap is no longer short across the east column, but global routing still does not converge. Every round of 30 extra passes settles at about 400 overflow, now in one place, the first 3 um east of the second channel (x 74.7 to 78 um, y 45 to 65 um), where the read data of that channel's four ways turns east into the gap and meets the pins of ways 3 and 8 and the cells placed in the gap:

::

    violation type: Horizontal congestion
        srcs: net:_00304_ net:_04989_ net:_05873_ net:_05892_ net:_06045_ net:net2189 ...
        comment: capacity:10 usage:11 overflow:1
        bbox = (75.8100, 57.5700) - (76.3800, 58.1400) on Layer -

The report after the 15th pass of the fifth round lists 385 overflow, 165 of it over an SRAM. Summed across x = 75.8 and 76.95 um the horizontal overflow is 49, and across x = 79.2 um it is 7.

Routing was stopped after about 140 extra passes (18 minutes). The turn needs about 1.5 um more of gap, or fewer cells in the gap next to the channel. Neither was tried.

The worst path after the clock tree is the command-to-write-data path of the previous record, now from ``cmd_kind`` through the command decode to ``wd_in`` of the SRAMs in the upper row:

::

    Startpoint: cmd_kind[0] (input port clocked by clk)
    Endpoint: g_way[1].u_way.u_sram.u_ram
        3   24.28   72.08   70.53 1026.69 ^ place1814/Y (BUFx5_ASAP7_75t_L)
                70.01   21.12 1047.81 ^ g_way[1].u_way.u_sram.u_ram/wd_in[21] (fakeram_256x64)
                                -2.76   slack (VIOLATED)

The clock arrives at the registers 243 to 279 ps after the ``clk`` pin at SS (mean 260 ps) and 149 to 172 ps at FF (mean 161 ps), and at the SRAM clock pins 249 to 262 ps at SS.

======================================== ================= ================= =================
Figure                                   previous outline  100 um high       final
======================================== ================= ================= =================
outline (um)                             138.456 x 115.83  159.192 x 100.71  149.688 x 107.19
rows apart, band below (um)              9.84, 21.33       9.84, 6.21        14.16, 8.37
utilization at the floorplan             \-                52.6%             52.6%
cells as placed, taps included           10,984            11,001            11,169
cell area as placed, taps included (um2) 1,373.7           1,405.7           1,404.6
utilization as placed                    53.0%             53.2%             53.2%
setup WNS at SS, placed (ps)             +14.6             +57.5             +7.4
hold WNS at FF, placed, ideal (ps)       +15.5             +15.6             +15.5
mode shift, setup and hold, placed (ps)  \-                +6,418, +15.7     +6,401, +16.2
global placement congestion (weighted)   \-                1.277             1.252
setup WNS, TNS at SS after CTS (ps)      \-                -3.0, -4.4        -2.8, -5.5
hold WNS at FF after CTS (ps)            \-                +7.0              +9.6
hold buffers added after CTS             \-                313               286
global route overflow                    \-                not converged     385, not converged
======================================== ================= ================= =================

The previous outline's column is its placement with the current RTL, which was not routed. A placement of the 100 um outline at 159.246 um, before the width was set half an M5 pitch off the track grid, gave +3.2 ps setup, so placement alone moves the worst input path by some 50 ps. No placement has a slew, capacitance or fanout violation.

On the final placement the project's floorplan check (``scripts/check_floorplan.tcl``) passes utilization (0.526), pins (317 on the south edge, M5), layers (M5) and scan (1,210 flip-flops on one chain), and fails macros, because ways 4 and 9 have no partner facing them across a channel, which that check requires of every SRAM. The early sign-off run (``signoff run signoff/sf_bank.toml --early build/sf_bank/3_place.odb``) gave SIGNOFF PARTIAL with lock, placement, constrained (19 items), exceptions (3) and sdc (20) passed and 6,646 timed endpoints.

================================= ==========
Stage                             Time
================================= ==========
floorplan and placement           2 min 52 s
clock tree (4_1)                  1 min 2 s
global route, 100 um outline      stopped after 15 min
global route, final outline       stopped after 18 min
early sign-off run                40 s
================================= ==========

Not checked here: detailed routing, extraction and every sign-off check beyond the early one. All timing uses placement parasitics and the SRAM's typical view with a 10% derate, so the figures are estimates. The scan chain was not simulated on the new outline.
