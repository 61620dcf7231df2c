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
