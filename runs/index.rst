Runs
====

Each row is one flow or sign-off run that decided something. Timing is at SS for setup and FF for hold, with scan flops, clock gates, 5% OCV, the 10% SRAM derate and 27 ps setup uncertainty, estimated from placement parasitics with ideal clocks unless the stage says otherwise. Area is the standard-cell area as each record gives it (the crossbar records count taps).

=================== ========= ===================== ========== ============ ========== ========== ====== ============ ============================
Run                 Level     Stage reached         WNS (ps)   TNS (ps)     Hold (ps)  Overflow   DRC    Area (um2)   Record
=================== ========= ===================== ========== ============ ========== ========== ====== ============ ============================
bank-place-1        sf_bank   detailed placement    -63        \-           \-         \-         \-     \-           :doc:`sf_bank_place`
bank-place-2        sf_bank   global route          -0.6       -0.6         +15.3      28         \-     1,250        :doc:`sf_bank_place`
bank-place-3        sf_bank   detailed placement    -23.5      -145.5       +15.4      \-         \-     1,250        :doc:`bank_input_paths`
bank-place-4        sf_bank   detailed placement    +14.6      0            +15.5      \-         \-     1,250        :doc:`bank_input_paths`
bank-place-5        sf_bank   global route, stopped \-         \-           \-         19,633     \-     1,300        :doc:`sf_bank_place`
bank-place-6        sf_bank   global route, stopped -2.8       -5.5         +9.6       about 400  \-     1,300        :doc:`sf_bank_place`
xbar-place-1        sf_xbar   detailed placement    -618       -1,262,293   +11        \-         \-     \-           :doc:`sf_xbar_place`
xbar-place-2        sf_xbar   global route          -237       -268,000     +15        0          \-     12,088       :doc:`sf_xbar_place`
xbar-place-3        sf_xbar   global route          -191       -87,232      +14.7      0          \-     12,419       :doc:`sf_xbar_place`
xbar-cts-1          sf_xbar   clock tree, stopped   -103       \-           \-         \-         \-     \-           :doc:`sf_xbar_place`
top-place-1         barcoo_sf detailed placement    \-         \-           \-         \-         \-     \-           :doc:`barcoo_sf_place`
top-place-2         barcoo_sf global route          -27 (own)  \-           -0.5 (own) 0          \-     \-           :doc:`barcoo_sf_place`
bank-route-1        sf_bank   sign-off run          -108.1     -6,658       +3.8       0          1      1,578        :doc:`sf_bank_route`
xbar-place-4        sf_xbar   detailed placement    -207       \-           \-         \-         \-     \-           :doc:`sf_xbar_place`
xbar-cts-2          sf_xbar   global route, stopped -108.9     \-           -46.1      2,200      \-     \-           :doc:`sf_xbar_place`
xbar-place-5        sf_xbar   detailed placement    -262.7     -156,884     +14.5      \-         \-     12,640       :doc:`sf_xbar_place`
xbar-place-6        sf_xbar   detailed placement    -144.9     -48,934      +14.7      \-         \-     12,957       :doc:`sf_xbar_place`
xbar-cts-3          sf_xbar   global route, stopped -82.8      \-           -6.2       16,700     \-     \-           :doc:`sf_xbar_place`
xbar-place-7        sf_xbar   detailed placement    -146.5     -48,597      +14.8      \-         \-     12,953       :doc:`sf_xbar_place`
xbar-cts-4          sf_xbar   global route, stopped -79.9      \-           -39.4      about 350  \-     \-           :doc:`sf_xbar_place`
top-cts-1           barcoo_sf clock tree            -292       \-           +10.0      \-         \-     \-           :doc:`barcoo_sf_place`
top-route-1         barcoo_sf detailed route        \-         \-           \-         0          79     \-           :doc:`barcoo_sf_place`
xbar-place-8        sf_xbar   detailed placement    -131.8     -28,820      +14.4      \-         \-     13,221       :doc:`sf_xbar_place`
xbar-cts-5          sf_xbar   global route, stopped -76.6      \-           -18.5      8,507      \-     \-           :doc:`sf_xbar_place`
xbar-place-9        sf_xbar   detailed placement    -218.0     -50,577      +14.8      \-         \-     13,180       :doc:`sf_xbar_place`
xbar-cts-6          sf_xbar   global route, stopped -78.6      \-           -7.1       17,551     \-     \-           :doc:`sf_xbar_place`
bank-strip-1        sf_bank   routing, stopped      \-         \-           \-         0          44     \-           :doc:`sf_bank_route`
bank-strip-2        sf_bank   routing, stopped      \-         \-           \-         0          48     \-           :doc:`sf_bank_route`
bank-route-3        sf_bank   sign-off run          -63.4      -1,231       -16.3      0          2      1,516        :doc:`sf_bank_route`
xbar-region-a       sf_xbar   detailed placement    -359.7     -121,211     +14.7      \-         \-     \-           :doc:`sf_xbar_place`
xbar-region-b       sf_xbar   detailed placement    -324.1     -165,941     +14.8      \-         \-     \-           :doc:`sf_xbar_place`
top-cts-2           barcoo_sf clock tree            -276       \-           +9.4       \-         \-     \-           :doc:`barcoo_sf_place`
top-route-2         barcoo_sf routing, stopped      \-         \-           \-         0          172    \-           :doc:`barcoo_sf_place`
xbar-r3-v2          sf_xbar   detailed placement    -236.7     -62,600      \-         \-         \-     \-           :doc:`sf_xbar_place`
xbar-r3-v3          sf_xbar   detailed placement    -179.0     -56,100      \-         \-         \-     \-           :doc:`sf_xbar_place`
xbar-r3-v4          sf_xbar   detailed placement    -260.4     -48,500      \-         \-         \-     \-           :doc:`sf_xbar_place`
xbar-cts-7          sf_xbar   clock tree            -77.0      \-           -3.0       \-         \-     \-           :doc:`sf_xbar_place`
xbar-grt-exp        sf_xbar   global route (copy)   \-         \-           \-         0          \-     \-           :doc:`sf_xbar_place`
xbar-grt-1          sf_xbar   global route          -87.6      -50,302      -8.7       0          \-     \-           :doc:`sf_xbar_place`
bank-route-4        sf_bank   routing, crashed      +10.5      \-           -0.3       0          \-     \-           :doc:`sf_bank_route`
bank-route-5        sf_bank   routing, stopped      +10.5      \-           -0.3       0          38     \-           :doc:`sf_bank_route`
top-route-3         barcoo_sf detailed route        -63.2      -353         +24.0      0          45     \-           :doc:`barcoo_sf_place`
top-route-4         barcoo_sf detailed route        \-         \-           \-         770        0      \-           :doc:`barcoo_sf_place`
bank-route-6        sf_bank   routing, stopped      +10.2      \-           -0.3       0          14     \-           :doc:`sf_bank_route`
top-route-5         barcoo_sf repair, stopped       -285.3     \-           -118.3     \-         \-     \-           :doc:`barcoo_sf_place`
top-route-6         barcoo_sf sign-off run          -196.2     -3,263       -123.8     770        0      668          :doc:`barcoo_sf_place`
xbar-route-1        sf_xbar   routing, stopped      \-         \-           \-         0          51,707 \-           :doc:`sf_xbar_route`
top-route-7         barcoo_sf sign-off run          -71.5      -376         -126.7     770        0      682          :doc:`barcoo_sf_place`
top-route-8         barcoo_sf sign-off run          -47.9      -123         -58.0      770        0      681          :doc:`barcoo_sf_place`
xbar-place-10       sf_xbar   detailed placement    -250.7     -55,407      +14.9      \-         \-     13,107       :doc:`sf_xbar_place`
bank-route-7        sf_bank   sign-off run          -63.4      -1,233       -16.3      0          1      \-           :doc:`sf_bank_route`
xbar-cts-8          sf_xbar   clock tree            -102.5     -29,547      -34.7      \-         \-     \-           :doc:`sf_xbar_place`
xbar-grt-2          sf_xbar   global route, stopped -90.1      -30,149      \-         0          \-     \-           :doc:`sf_xbar_place`
xbar-grt-3          sf_xbar   global route          -67.0      -13,691      -8.1       0          \-     \-           :doc:`sf_xbar_route`
xbar-grt-4          sf_xbar   global route          -56.2      -8,929       -6.6       0          \-     \-           :doc:`sf_xbar_route`
top-route-9         barcoo_sf sign-off run          -222.7     -1,232       -85.1      congested  8      \-           :doc:`barcoo_sf_place`
bank-eco-1          sf_bank   ECO route, stopped    +16.5 est  \-           +5.3 est   \-         185    \-           :doc:`sf_bank_route`
bank-eco-2          sf_bank   ECO route, stopped    +11.8 est  \-           +5.3 est   0          18     \-           :doc:`sf_bank_route`
xbar-route-2        sf_xbar   sign-off run          -131.9     -24,200      -0.01      0          1      14,462       :doc:`sf_xbar_route`
bank-eco-3          sf_bank   ECO route, stopped    +19.7 est  \-           -1.6 est   0          7      \-           :doc:`sf_bank_route`
bank-eco-4          sf_bank   ECO route, failed     +4.1 est   \-           -1.6 est   0          3      \-           :doc:`sf_bank_route`
bank-eco-5          sf_bank   sign-off run          -14.0      -34.9        +6.1       0          11,016 1,518        :doc:`sf_bank_route`
bank-eco-6          sf_bank   sign-off run          -14.0      -34.9        +6.1       0          3      1,518        :doc:`sf_bank_route`
bank-eco-7          sf_bank   sign-off run          -14.0      -34.9        +6.1       0          3      1,518        :doc:`sf_bank_route`
bank-eco-8          sf_bank   sign-off run          -18.7      -221.5       +6.1       0          4      1,518        :doc:`sf_bank_route`
bank-eco-9          sf_bank   sign-off run          -14.0      -34.9        +6.1       0          3      1,518        :doc:`sf_bank_route`
bank-eco-10         sf_bank   ECO repair only       \-         \-           \-         \-         \-      \-           :doc:`sf_bank_route`
top-route-10        barcoo_sf sign-off run          -91.4      -293         -30.8      3,006      0      \-           :doc:`barcoo_sf_place`
top-route-11        barcoo_sf placement, failed     \-         \-           \-         \-         \-     \-           :doc:`barcoo_sf_place`
top-route-12        barcoo_sf routing, stopped      \-         \-           \-         0          16     \-           :doc:`barcoo_sf_place`
top-route-13        barcoo_sf routing, stopped      \-         \-           \-         0          1      \-           :doc:`barcoo_sf_place`
top-route-14        barcoo_sf routing, stopped      \-         \-           \-         0          1      \-           :doc:`barcoo_sf_place`
top-route-15        barcoo_sf routing, stopped      \-         \-           \-         0          1      \-           :doc:`barcoo_sf_place`
top-route-16        barcoo_sf sign-off, partial     -14.4      -14          -65.4      0          0      \-           :doc:`barcoo_sf_place`
top-route-17        barcoo_sf sign-off, partial     -137.4     -320         -38.0      0          0      \-           :doc:`barcoo_sf_place`
top-route-18        barcoo_sf sign-off run          -11.7      -12          -9.9       0          0      \-           :doc:`barcoo_sf_place`
top-route-19        barcoo_sf sign-off, partial     +30.2      0            -2.5       0          9      \-           :doc:`barcoo_sf_place`
top-route-20        barcoo_sf sign-off, partial     +30.1      0            -2.5       0          0      \-           :doc:`barcoo_sf_place`
top-eco-1           barcoo_sf sign-off run          +15.9      0            +10.4      0          0      \-           :doc:`barcoo_sf_place`
xbar-eco-1          sf_xbar   ECO repair, failed    -72.5      \-           -8.1       \-         \-     \-           :doc:`sf_xbar_route`
xbar-eco-2          sf_xbar   ECO repair, failed    -72.5      \-           -8.1       \-         \-     \-           :doc:`sf_xbar_route`
xbar-eco-3          sf_xbar   ECO repair, stopped   -72.5      \-           -8.1       \-         \-     \-           :doc:`sf_xbar_route`
xbar-eco-4          sf_xbar   global route, failed  -32.9 est  -1,107 est   +6.0 est   \-         \-     \-           :doc:`sf_xbar_route`
xbar-eco-5          sf_xbar   ECO route, stopped    -32.9 est  -1,107 est   +6.0 est   0          2,684  \-           :doc:`sf_xbar_route`
bank-eco-11         sf_bank   sign-off run          -19.1      -71.6        +6.3       0          2      1,518        :doc:`sf_bank_route`
xbar-eco-6          sf_xbar   ECO route, stopped    -33.5 est  \-           +6.0 est   \-         \-     \-           :doc:`sf_xbar_route`
top-route-21        barcoo_sf routing               +24.3 own  \-           -1.1 own   0          0      \-           :doc:`barcoo_sf_place`
top-eco-2           barcoo_sf sign-off, partial     +8.5       0            -4.9       0          0      \-           :doc:`barcoo_sf_place`
top-eco-3           barcoo_sf sign-off, partial     \-         \-           -4.5       0          0      \-           :doc:`barcoo_sf_place`
top-eco-4           barcoo_sf ECO repair, stopped   \-         \-           \-         \-         \-     \-           :doc:`barcoo_sf_place`
top-eco-5           barcoo_sf sign-off run          +22.6      0            +5.0       0          0      \-           :doc:`barcoo_sf_place`
xbar-eco-7          sf_xbar   sign-off run          -56.0      -2,931       -18.3      0          0      14,520       :doc:`sf_xbar_route`
top-route-22        barcoo_sf detailed route        -95.6 flow \-           -1.7 flow  0          3      \-           :doc:`barcoo_sf_place`
top-eco-6           barcoo_sf sign-off run          +55.1      0            +8.7       0          0      \-           :doc:`barcoo_sf_place`
bank-eco-12         sf_bank   sign-off run          -6.0       -7.0         +5.3       0          1      1,518        :doc:`sf_bank_route`
xbar-eco-8          sf_xbar   sign-off run          -59.6      -2,558       -6.5       0          0      14,548       :doc:`sf_xbar_route`
top-route-23        barcoo_sf detailed route        \-         \-           \-         0          0      \-           :doc:`barcoo_sf_place`
top-eco-7           barcoo_sf sign-off run          +41.4      0            +6.4       0          0      \-           :doc:`barcoo_sf_place`
bank-eco-13         sf_bank   sign-off run          -3.2       -3.2         -4.6       0          1      1,518        :doc:`sf_bank_route`
bank-eco-14         sf_bank   ECO route, stopped    +10.4 est  \-           \-         0          7      \-           :doc:`sf_bank_route`
xbar-eco-9          sf_xbar   sign-off, partial     -79.5      -4,604       -35.6      0          0      \-           :doc:`sf_xbar_route`
top-route-24        barcoo_sf detailed route        \-         \-           \-         0          0      \-           :doc:`barcoo_sf_place`
top-eco-8           barcoo_sf sign-off run          +55.3      0            +9.3       0          0      \-           :doc:`barcoo_sf_place`
bank-fix-1          sf_bank   sign-off run          +0.25      0            +2.6       0          1      1,519        :doc:`sf_bank_route`
bank-fix-2          sf_bank   ECO route, stopped    +8.45 est  \-           +6.48 est  0          4      \-           :doc:`sf_bank_route`
top-route-25        barcoo_sf detailed route        \-         \-           \-         0          0      \-           :doc:`barcoo_sf_place`
top-eco-9           barcoo_sf sign-off run          +33.5      0            +11.5      0          0      \-           :doc:`barcoo_sf_place`
bank-fix-3          sf_bank   sign-off run          +0.25      0            +2.6       0          1      1,519        :doc:`sf_bank_route`
bank-plan2-1        sf_bank   detailed placement    +41.4      0            +15.5      \-         \-     1,375        :doc:`sf_bank_plan2`
bank-plan2-5        sf_bank   detailed placement    +58.5      0            +15.2      \-         \-     1,366        :doc:`sf_bank_plan2`
bank-plan2-6        sf_bank   global route          +36.3      0            +10.1      0          \-     1,367        :doc:`sf_bank_plan2`
bank-v2-place-1     sf_bank   detailed placement    -58.4      -9,359       +15.3      \-         \-     2,821        :doc:`plan2_place`
bank-v2-place-2     sf_bank   detailed placement    +15.1      0            +15.4      \-         \-     2,821        :doc:`plan2_place`
bank-v2-grt-1       sf_bank   global route, failed  \-         \-           \-         7,832      \-     2,821        :doc:`plan2_place`
xbar-plan2-place-1  sf_xbar   detailed placement    -142.4     -46,021      +12.7      \-         \-     6,813        :doc:`plan2_place`
top-v2-place-1      barcoo_sf detailed placement    -52.8      -277         \-         \-         \-     \-           :doc:`plan2_place`
xbar-plan2-place-2  sf_xbar   detailed placement    -155.6     -16,944      +9.9       112,334    \-     7,319        :doc:`sf_xbar_plan2`
xbar-plan2-place-3  sf_xbar   detailed placement    -101.3     -1,799       +14.9      171,430    \-     7,448        :doc:`sf_xbar_plan2`
xbar-plan2-place-4  sf_xbar   detailed placement    -93.1      -1,869       +15.0      236,700    \-     7,488        :doc:`sf_xbar_plan2`
xbar-plan2-cts-1    sf_xbar   clock tree            -20.1      -153         -1.4       \-         \-     8,137        :doc:`sf_xbar_plan2`
xbar-plan2-grt-1    sf_xbar   global route, stopped \-         \-           \-         congested  \-     \-           :doc:`sf_xbar_plan2`
bank-v2-place-3     sf_bank   detailed placement    -144.4     -30,397      +15.5      \-         \-     2,943        :doc:`sf_bank_plan2`
bank-v2-place-4     sf_bank   detailed placement    -65.6      -8,041       +15.3      \-         \-     2,989        :doc:`sf_bank_plan2`
bank-v2-place-5     sf_bank   detailed placement    -40.2 out  \-           \-         28,537 est \-     \-           :doc:`sf_bank_plan2`
bank-v2-place-6     sf_bank   detailed placement    -92.0      -7,607       +15.5      953 est    \-     2,877        :doc:`sf_bank_plan2`
bank-v2-place-7     sf_bank   detailed placement    +1.7       0            +15.2      136 est    \-     2,876        :doc:`sf_bank_plan2`
bank-v2-grt-2       sf_bank   global route, failed  +30.4 tree \-           +9.9 tree  427        \-     \-           :doc:`sf_bank_plan2`
bank-v2-place-8     sf_bank   detailed placement    -6.7       -16.6        +15.4      9 est      \-     2,897        :doc:`sf_bank_plan2`
bank-v2-grt-3       sf_bank   global route, failed  +30.1 tree \-           +10.0 tree 26         \-     \-           :doc:`sf_bank_plan2`
bank-v2-place-9     sf_bank   detailed placement    -79.7      -9,537       +15.4      \-         \-     2,903        :doc:`sf_bank_plan2`
bank-v2-grt-4       sf_bank   global route, failed  +30.0 tree \-           +9.8 tree  4          \-     \-           :doc:`sf_bank_plan2`
bank-v2-grt-5       sf_bank   global route, failed  \-         \-           \-         3          \-     \-           :doc:`sf_bank_plan2`
bank-v2-grt-6       sf_bank   global route          +25.6      0            -5.4       0          \-     3,258        :doc:`sf_bank_plan2`
xbar-plan2-place-5  sf_xbar   detailed placement    -54.4      -1,145       +14.8      198,185    \-     \-           :doc:`sf_xbar_plan2`
top-v2-place-2      barcoo_sf detailed placement    -32.8 own  \-           \-         \-         \-     \-           :doc:`plan2_place`
bank-v2-place-10    sf_bank   detailed placement    -51.5      -2,806       +15.5      \-         \-     2,901        :doc:`sf_bank_plan2`
bank-v2-place-11    sf_bank   detailed placement    -45.1      -1,938       +15.4      \-         \-     \-           :doc:`sf_bank_plan2`
bank-v2-place-12    sf_bank   detailed placement    -47.7      -93.8        +15.6      \-         \-     2,880        :doc:`sf_bank_plan2`
bank-v2-place-13    sf_bank   detailed placement    -7.6       -8.4         +15.4      \-         \-     2,871        :doc:`sf_bank_plan2`
bank-v2-grt-7       sf_bank   global route          +1.6       0            -4.8       0          \-     3,166        :doc:`sf_bank_plan2`
bank-v2-grt-8       sf_bank   global route          +5.6       0            +10.0      0          \-     3,166        :doc:`sf_bank_plan2`
bank-v2-route-1     sf_bank   detailed route        -16.6      -156.5       +5.0       0          1      3,167        :doc:`sf_bank_plan2`
xbar-relay-place-1  sf_xbar   detailed placement    -311.8     -63,451      +11.7      24,587     \-     7,190        :doc:`sf_xbar_plan2`
xbar-relay-place-2  sf_xbar   detailed placement    -363.1     -78,911      +14.5      45,206     \-     7,321        :doc:`sf_xbar_plan2`
xbar-relay-place-3  sf_xbar   detailed placement    -135.8     -5,282       +15.1      3,047      \-     7,219        :doc:`sf_xbar_plan2`
xbar-relay-cts-3    sf_xbar   clock tree            -9.3       -120         +11.8      \-         \-     7,673        :doc:`sf_xbar_plan2`
xbar-relay-grt-3    sf_xbar   global route, stopped \-         \-           \-         4,324      \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-place-4  sf_xbar   detailed placement    -91.5      -5,420       +10.1      6,251      \-     7,389        :doc:`sf_xbar_plan2`
bank-v2-place-14    sf_bank   detailed placement    -23.2      -502.7       +15.3      \-         \-     2,866        :doc:`sf_bank_plan2`
bank-v2-grt-9       sf_bank   global route, failed  +29.9 tree \-           +9.7 tree  948        \-     \-           :doc:`sf_bank_plan2`
bank-v2-place-15    sf_bank   detailed placement    +7.4       0            +15.5      \-         \-     2,866        :doc:`sf_bank_plan2`
bank-v2-grt-10      sf_bank   global route          -0.9       -0.9         +8.3       0          \-     3,171        :doc:`sf_bank_plan2`
bank-v2-place-16    sf_bank   detailed placement    -2.2       -2.2         +15.5      \-         \-     2,864        :doc:`sf_bank_plan2`
bank-v2-grt-11      sf_bank   global route, failed  +29.8 tree \-           +10.0 tree 1,172      \-     \-           :doc:`sf_bank_plan2`
xbar-relay-place-5  sf_xbar   detailed placement    -91.9      -2,549       +10.1      0          \-     7,433        :doc:`sf_xbar_plan2`
xbar-relay-cts-5    sf_xbar   clock tree            -14.8      -62          +10.4      \-         \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-grt-5    sf_xbar   global route, failed  \-         \-           \-         28         \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-place-6  sf_xbar   detailed placement    -75.8      -3,630       +10.2      42         \-     7,418        :doc:`sf_xbar_plan2`
xbar-relay-cts-6    sf_xbar   clock tree            +7.4       0            +10.5      \-         \-     7,878        :doc:`sf_xbar_plan2`
xbar-relay-grt-6    sf_xbar   global route, stopped \-         \-           \-         773-1,222  \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-place-7  sf_xbar   detailed placement    -18.6      -61          +9.9       \-         \-     7,010        :doc:`sf_xbar_plan2`
xbar-relay-place-8  sf_xbar   detailed placement    -2.0       -7.6         +10.2      19 (trial) \-     6,994        :doc:`sf_xbar_plan2`
xbar-relay-cts-8    sf_xbar   clock tree            +9.8       0            +10.4      \-         \-     7,768        :doc:`sf_xbar_plan2`
xbar-relay-grt-8    sf_xbar   global route, stopped \-         \-           \-         172-499    \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-grt-8a   sf_xbar   global route, stopped \-         \-           \-         89-226     \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-place-9  sf_xbar   detailed placement    -3.0       -5.6         +10.3      \-         \-     6,985        :doc:`sf_xbar_plan2`
xbar-relay-cts-9    sf_xbar   clock tree            -3.0       -8.0         +10.5      \-         \-     7,587        :doc:`sf_xbar_plan2`
xbar-relay-grt-9    sf_xbar   global route, failed  \-         \-           \-         218        \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-place-10 sf_xbar   detailed placement    -116.5     -9,303       +10.3      \-         \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-cts-10   sf_xbar   clock tree            -98.5      -17,776      -21.3      \-         \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-place-11 sf_xbar   detailed placement    \-         \-           \-         \-         \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-grt-11   sf_xbar   global route, stopped \-         \-           \-         125-210    \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-place-12 sf_xbar   detailed placement    -3.9       -15.1        +9.7       \-         \-     6,926        :doc:`sf_xbar_plan2`
xbar-relay-cts-12   sf_xbar   clock tree            -8.6       -21.2        +10.4      \-         \-     7,656        :doc:`sf_xbar_plan2`
xbar-relay-grt-12   sf_xbar   global route          \-         \-           \-         0          \-     \-           :doc:`sf_xbar_plan2`
xbar-relay-route-12 sf_xbar   route, stopped        \-         \-           \-         0          16,684 \-           :doc:`sf_xbar_plan2`
top-relay-place-1   barcoo_sf detailed placement    -2.8 own   -2.8 own     -0.4 own   \-         \-     721          :doc:`barcoo_sf_relay`
top-relay-grt-1     barcoo_sf global route, trial   \-         \-           \-         237,787    \-     721          :doc:`barcoo_sf_relay`
top-relay-grt-2     barcoo_sf global route, trial   \-         \-           \-         3,412 nets \-     721          :doc:`barcoo_sf_relay`
top-final-place-1   barcoo_sf detailed placement    -14.9 own  \-           -0.5 own   \-         \-     \-           :doc:`barcoo_sf_relay`
top-final-grt-3     barcoo_sf global route, trial   \-         \-           \-         93,862     \-     \-           :doc:`barcoo_sf_relay`
top-final-grt-13    barcoo_sf global route, trial   -563       \-           \-         16,105     \-     \-           :doc:`barcoo_sf_relay`
bank-v2-route-2     sf_bank   detailed route        \-         \-           \-         0          0      \-           :doc:`sf_bank_plan2`
bank-v3-place-1     sf_bank   detailed placement    -36.7      -243.5       +14.8      \-         \-     2,874        :doc:`sf_bank_plan2`
bank-v3-cts-1       sf_bank   clock tree            +29.5      0            +9.9       \-         \-     \-           :doc:`sf_bank_plan2`
bank-v3-grt-2       sf_bank   global route          -24.2      \-           +5.8       0          \-     \-           :doc:`sf_bank_plan2`
bank-v3-route-1     sf_bank   detailed route        -55.8      -1,983       +0.1       0          0      \-           :doc:`sf_bank_plan2`
bank-v3-fix-3       sf_bank   sign-off run          +4.6       0            +3.9       0          0      3,094        :doc:`sf_bank_plan2`
xbar-rsp-place-1    sf_xbar   detailed placement    +0.8       0            +9.8       \-         \-     \-           :doc:`plan2_fixes`
xbar-rsp-grt-1      sf_xbar   global route          +1.9       0            +10.4      0          \-     \-           :doc:`plan2_fixes`
xbar-rsp-route-1    sf_xbar   detailed route, stop  \-         \-           \-         0          21,991 \-           :doc:`plan2_fixes`
bank-v4-grt-1       sf_bank   global route, failed  \-         \-           \-         24         \-     \-           :doc:`plan2_fixes`
bank-v4-grt-2       sf_bank   global route          +23.1      0            +11.4      0          \-     \-           :doc:`plan2_fixes`
bank-v4-route-1     sf_bank   detailed route        -36.8      -977         \-         0          0      \-           :doc:`plan2_fixes`
xbar-dense-place-1  sf_xbar   detailed placement    -0.5       -0.5         +9.7       \-         \-     \-           :doc:`plan2_fixes`
xbar-dense-grt-1    sf_xbar   global route, stop    \-         \-           \-         not read   \-     \-           :doc:`plan2_fixes`
xbar-wot-place-1    sf_xbar   detailed placement    -3.3       -17.8        +9.7       \-         \-     \-           :doc:`plan2_fixes`
xbar-wot-cts-1      sf_xbar   clock tree            -11.5      -23.5        +10.4      \-         \-     \-           :doc:`plan2_fixes`
xbar-wot-grt-1      sf_xbar   global route, failed  \-         \-           \-         45         \-     \-           :doc:`plan2_fixes`
bank-v4-eco-1       sf_bank   ECO round             -79.0      -79.0        \-         0          0      \-           :doc:`plan2_fixes`
bank-v4-fix-2       sf_bank   ECO round             -79.0      -79.0        \-         0          0      \-           :doc:`plan2_fixes`
bank-v5-route-1     sf_bank   detailed route        -39.0      -1,287       \-         0          1      \-           :doc:`plan2_fixes`
bank-v5-fix-1       sf_bank   sign-off run          +16.7      0            +6.1       0          0      3,081        :doc:`plan2_fixes`
bank-v6-grt-1       sf_bank   global route, stop    \-         \-           \-         0          \-     \-           :doc:`plan2_fixes`
bank-v6-grt-2       sf_bank   global route, stop    -20.5      \-           \-         17         \-     \-           :doc:`plan2_fixes`
bank-v6-probe       sf_bank   global route, probe   -106.1     \-           -114.7     0          \-     \-           :doc:`plan2_fixes`
bank-v8b-probe      sf_bank   global route, probe   -13.1      \-           -33.0      0          \-     \-           :doc:`plan2_fixes`
bank-v8-grt-1       sf_bank   global route          +20.0      0            +10.0      0          \-     \-           :doc:`plan2_fixes`
bank-v8-route-1     sf_bank   detailed route        -49.5      -1,986       +2.8       0          0      3,159        :doc:`plan2_fixes`
bank-v8-eco-1       sf_bank   ECO round             -71.5      -1,426       \-         0          0      \-           :doc:`plan2_fixes`
bank-v8-fix-1       sf_bank   sign-off run          -50.7      -625.9       -6.3       0          0      \-           :doc:`plan2_fixes`
bank-v8-eco-2       sf_bank   ECO round             -102.3     \-           \-         0          0      \-           :doc:`plan2_fixes`
bank-v8-fix-2       sf_bank   sign-off, timing      -23.6      -266         +6.2       0          0      \-           :doc:`plan2_fixes`
bank-v8-route-2     sf_bank   detailed route        -42.1      -1,968       -0.06      0          0      \-           :doc:`plan2_fixes`
bank-v8-eco-4       sf_bank   ECO round             -35.4      -105.4       \-         0          0      \-           :doc:`plan2_fixes`
bank-v8-fix-3       sf_bank   sign-off run          +9.7       0            +6.5       0          0      3,084        :doc:`plan2_fixes`
xbar-wot-place-2    sf_xbar   detailed placement    -19.1      -360.1       +9.8       \-         \-     \-           :doc:`plan2_fixes`
xbar-wot-cts-2      sf_xbar   clock tree            -7.3       -12.6        +10.9      \-         \-     \-           :doc:`plan2_fixes`
xbar-wot-grt-2      sf_xbar   global route          -10.1      -14.6        +10.9      0          \-     \-           :doc:`plan2_fixes`
xbar-wot-route-2    sf_xbar   detailed route, stop  \-         \-           \-         0          27,156 \-           :doc:`plan2_fixes`
bank-v8-route-3     sf_bank   detailed route        -49.5      -1,986       \-         0          0      \-           :doc:`plan2_fixes`
bank-v8-eco-5       sf_bank   ECO round             -71.5      -1,426       \-         0          0      \-           :doc:`plan2_fixes`
=================== ========= ===================== ========== ============ ========== ========== ====== ============ ============================
