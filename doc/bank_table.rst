================
Edge bank timing
================

Each edge bank must take its request (G2) and return its read data (G3) in
one cycle at both corners, or the gather misses the specification's bound.
The table gives the worst slack in ps of the paths into the bank's input
pins (request) and out of its read data pins (return), from the extracted
parasitics of the routed layout. The position is the lower-left corner of
the bank. The distance is the Manhattan distance from the centroid of the
bank's signal pins to the centroid of its gather ports, which are the hub
registers that drive its address, enable and write pins and capture its
read data. The farthest bank comes first.

====  ==============  =============  ================  ================  ===============  ===============  ===============  ===============  ==============  ==============
Bank  Position (um)   Distance (um)  Request setup SS  Request setup FF  Request hold SS  Request hold FF  Return setup SS  Return setup FF  Return hold SS  Return hold FF
====  ==============  =============  ================  ================  ===============  ===============  ===============  ===============  ==============  ==============
20    111.96, 1.10    36.07          326.7             494.6             89.8             20.2             387.6            415.7            176.2           177.1
15    61.52, 1.10     35.61          355.2             498.1             97.0             22.0             385.4            413.6            175.6           178.5
14    48.84, 1.10     33.51          350.9             504.0             99.8             22.0             387.5            416.0            175.2           177.8
8     111.96, 111.55  32.87          249.9             448.7             123.9            34.7             373.3            404.0            188.5           188.0
10    133.00, 111.55  32.76          310.4             486.4             93.0             17.8             383.0            408.4            178.5           183.2
4     69.88, 111.55   32.13          285.4             471.9             122.8            33.8             375.0            409.4            186.5           183.3
6     90.92, 111.55   31.92          294.1             483.0             117.7            28.4             379.4            411.2            186.2           183.9
18    90.92, 1.10     31.58          335.6             497.9             99.4             22.9             383.5            411.6            174.2           177.4
16    69.88, 1.10     31.47          335.4             499.0             96.2             22.8             381.4            412.2            178.3           179.4
5     82.56, 111.55   30.87          270.8             469.6             126.2            36.0             374.3            409.0            187.1           183.7
19    103.60, 1.10    30.69          304.6             475.4             96.4             22.9             390.4            415.1            172.1           176.1
17    82.56, 1.10     30.51          355.2             507.2             100.4            21.6             383.2            413.5            174.9           176.5
2     48.84, 111.55   29.92          304.3             475.4             129.6            34.6             374.1            409.4            184.9           180.7
7     103.60, 111.55  29.84          308.4             487.2             112.3            30.9             386.4            414.4            178.2           179.4
0     27.80, 111.55   28.95          289.6             478.9             103.8            20.2             384.1            413.1            181.5           182.2
13    40.48, 1.10     28.46          281.3             470.6             98.8             18.0             402.2            425.8            161.7           171.0
21    124.64, 1.10    28.46          319.1             491.4             96.9             22.2             407.9            427.8            152.8           168.7
1     40.48, 111.55   28.29          264.9             472.5             103.8            18.4             368.7            401.3            188.0           185.1
3     61.52, 111.55   28.14          258.6             469.8             145.0            34.6             359.1            393.5            197.8           193.5
9     124.64, 111.55  28.04          294.8             472.7             121.9            25.8             373.2            403.9            187.5           187.3
11    145.68, 111.55  17.94          307.2             479.4             107.2            20.4             383.4            412.2            177.6           179.2
12    27.80, 1.10     16.19          304.2             484.7             95.8             18.9             387.5            417.8            164.3           169.5
22    133.00, 1.10    7.05           361.0             507.2             82.6             18.9             404.6            428.7            151.6           161.8
23    145.68, 1.10    3.58           272.8             460.5             95.4             20.1             407.3            429.8            149.1           160.9
====  ==============  =============  ================  ================  ===============  ===============  ===============  ===============  ==============  ==============

Result: PASS gather bound, all 24 banks meet one cycle at SS and FF, farthest bank 20 at 36.07 um, request setup 326.7/494.6 ps, hold 89.8/20.2 ps, return setup 387.6/415.7 ps, hold 176.2/177.1 ps (SS/FF)
