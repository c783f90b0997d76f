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
15    61.52, 1.10     37.61          370.0             516.1             101.6            20.3             331.5            390.2            208.9           195.8
20    111.96, 1.10    37.58          362.1             513.2             95.2             17.8             344.6            393.2            210.5           195.9
6     90.92, 111.55   37.50          288.1             476.1             124.6            28.4             325.2            384.7            218.7           200.3
10    133.00, 111.55  37.35          339.1             503.0             109.3            21.8             337.5            387.4            216.8           200.9
8     111.96, 111.55  36.68          249.2             459.1             119.6            29.7             333.3            384.6            225.6           207.6
18    90.92, 1.10     36.20          379.0             515.9             95.9             18.4             326.3            390.2            209.5           193.9
14    48.84, 1.10     34.88          380.5             520.3             95.0             18.4             339.5            393.2            209.3           195.6
1     40.48, 111.55   34.67          225.5             453.7             111.3            20.9             324.7            380.3            205.5           196.8
13    40.48, 1.10     34.19          338.6             495.4             106.3            21.3             284.6            371.4            188.0           181.0
2     48.84, 111.55   34.04          295.5             483.7             127.2            32.2             312.4            376.4            223.9           205.6
17    82.56, 1.10     33.67          304.6             479.7             99.6             20.3             324.8            385.8            211.8           196.2
0     27.80, 111.55   32.91          328.1             494.1             112.1            21.1             298.1            373.3            219.2           202.1
19    103.60, 1.10    32.60          322.7             487.7             99.4             20.6             331.5            384.5            204.4           196.3
21    124.64, 1.10    32.56          364.0             506.9             103.9            20.7             342.1            392.6            205.6           194.0
16    69.88, 1.10     32.21          316.1             484.9             99.0             19.9             329.5            385.3            211.3           196.1
4     69.88, 111.55   32.07          311.4             491.4             129.7            32.6             341.6            390.9            220.8           201.8
5     82.56, 111.55   31.56          339.3             498.5             123.2            32.8             337.6            390.4            221.4           202.2
3     61.52, 111.55   30.99          275.0             469.8             120.8            28.8             311.9            372.7            207.3           197.0
7     103.60, 111.55  30.64          286.8             472.0             117.5            29.9             320.6            382.3            196.6           188.5
9     124.64, 111.55  29.76          300.6             482.1             115.9            19.0             330.2            384.1            217.2           202.0
12    27.80, 1.10     18.81          330.0             497.6             106.2            21.2             346.8            394.7            212.8           197.9
11    145.68, 111.55  14.91          350.3             504.4             98.9             20.9             351.6            398.2            212.9           197.0
23    145.68, 1.10    12.58          371.7             514.7             102.6            21.1             345.5            394.6            207.3           192.7
22    133.00, 1.10    11.91          368.6             509.9             96.2             19.2             329.7            389.8            206.3           191.8
====  ==============  =============  ================  ================  ===============  ===============  ===============  ===============  ==============  ==============

Result: PASS gather bound, all 24 banks meet one cycle at SS and FF, farthest bank 15 at 37.61 um, request setup 370.0/516.1 ps, hold 101.6/20.3 ps, return setup 331.5/390.2 ps, hold 208.9/195.8 ps (SS/FF)
