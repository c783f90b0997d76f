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
8     111.96, 111.55  39.73          303.1             484.3             121.8            30.3             323.5            378.8            225.0           206.3
6     90.92, 111.55   38.94          303.2             487.0             122.7            28.4             313.1            378.0            222.9           203.2
20    111.96, 1.10    38.82          355.2             504.1             102.4            19.0             346.1            394.1            213.1           197.4
5     82.56, 111.55   38.23          338.6             500.0             114.9            25.9             311.2            377.4            224.6           204.4
14    48.84, 1.10     37.98          352.7             504.1             86.9             17.9             332.5            387.3            203.1           189.9
15    61.52, 1.10     36.64          346.2             505.3             98.1             17.7             316.8            380.9            205.8           192.0
4     69.88, 111.55   36.34          328.9             500.9             112.4            24.9             327.3            383.5            222.6           203.6
17    82.56, 1.10     34.58          341.9             501.2             101.4            20.0             313.9            379.3            202.6           192.3
7     103.60, 111.55  34.56          300.0             484.1             120.5            31.1             320.7            381.7            215.8           198.3
10    133.00, 111.55  34.55          301.8             480.7             98.5             16.8             319.6            380.7            221.7           203.5
16    69.88, 1.10     34.54          372.5             515.4             100.5            20.4             314.7            382.5            211.2           195.8
1     40.48, 111.55   34.51          324.2             501.6             102.8            15.8             338.0            387.9            223.4           204.7
19    103.60, 1.10    33.74          363.4             507.9             89.6             19.3             343.7            393.1            213.2           196.2
13    40.48, 1.10     33.58          332.3             493.4             97.8             17.8             266.8            358.1            200.6           191.2
18    90.92, 1.10     33.41          332.0             497.5             105.0            22.0             324.2            382.0            200.6           192.0
2     48.84, 111.55   33.18          284.4             469.7             128.6            30.0             329.2            381.9            226.7           207.5
3     61.52, 111.55   32.75          330.5             494.9             119.1            29.9             333.2            386.7            209.1           196.8
9     124.64, 111.55  32.30          275.7             472.2             113.2            17.2             322.2            376.8            203.7           195.7
21    124.64, 1.10    31.66          369.4             515.0             100.3            18.7             256.7            347.7            212.8           195.7
0     27.80, 111.55   30.84          305.6             481.7             111.9            22.6             275.9            362.0            217.2           199.0
12    27.80, 1.10     22.50          362.1             508.9             80.9             16.5             348.5            396.8            211.2           194.9
11    145.68, 111.55  16.30          300.1             475.2             97.8             20.4             349.1            396.8            216.8           198.7
23    145.68, 1.10    11.77          235.8             459.0             107.2            15.7             329.7            378.0            190.7           190.3
22    133.00, 1.10    8.89           339.0             492.3             99.9             19.7             335.4            392.6            211.5           194.2
====  ==============  =============  ================  ================  ===============  ===============  ===============  ===============  ==============  ==============

Result: PASS gather bound, all 24 banks meet one cycle at SS and FF, farthest bank 8 at 39.73 um, request setup 303.1/484.3 ps, hold 121.8/30.3 ps, return setup 323.5/378.8 ps, hold 225.0/206.3 ps (SS/FF)
