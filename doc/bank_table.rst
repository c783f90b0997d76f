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
20    111.96, 1.10    34.35          283.2             479.1             99.2             18.1             380.1            404.3            147.7           168.3
15    61.52, 1.10     34.06          342.5             498.6             98.6             16.7             403.8            420.2            165.8           175.8
16    69.88, 1.10     33.02          302.7             488.1             105.7            18.7             401.7            417.3            132.8           159.4
14    48.84, 1.10     32.84          332.2             492.9             99.6             17.8             399.0            417.5            160.3           173.7
6     90.92, 111.55   32.22          269.4             468.7             113.4            25.6             396.5            418.9            140.5           159.4
18    90.92, 1.10     31.80          353.6             502.6             94.6             16.8             406.5            423.0            166.0           175.5
8     111.96, 111.55  31.74          240.3             454.5             146.3            34.3             391.9            407.9            137.1           164.2
4     69.88, 111.55   30.97          277.1             473.4             124.1            32.9             402.7            422.2            136.3           157.2
3     61.52, 111.55   30.64          277.9             475.7             128.1            30.9             406.2            423.5            145.5           163.7
19    103.60, 1.10    29.98          357.4             512.5             94.7             18.5             402.4            419.5            155.9           169.8
2     48.84, 111.55   29.58          246.7             461.8             135.1            35.8             416.3            427.3            137.9           161.3
17    82.56, 1.10     29.47          310.9             489.2             98.5             20.4             407.0            423.2            166.3           175.9
21    124.64, 1.10    29.37          300.5             485.1             93.5             20.2             408.4            423.9            164.4           174.9
7     103.60, 111.55  28.86          310.7             490.5             121.7            30.6             409.3            424.5            156.4           169.5
5     82.56, 111.55   28.84          258.7             465.9             120.9            31.6             421.0            431.8            133.5           156.9
13    40.48, 1.10     28.61          251.3             464.5             101.1            16.9             398.2            415.6            152.0           170.7
9     124.64, 111.55  26.87          271.5             470.7             115.7            23.9             401.8            417.6            149.8           168.9
0     27.80, 111.55   24.32          243.4             456.9             109.5            20.4             404.2            417.0            159.5           175.5
1     40.48, 111.55   21.20          232.4             450.9             101.4            22.1             411.2            427.0            141.0           160.9
10    133.00, 111.55  19.93          285.2             476.3             110.9            16.7             400.4            414.8            129.3           157.9
11    145.68, 111.55  18.05          317.7             486.3             100.8            18.2             397.8            420.7            132.3           151.7
12    27.80, 1.10     15.67          329.6             495.5             93.3             17.3             393.5            423.5            155.0           163.7
22    133.00, 1.10    12.73          319.7             495.4             103.4            20.2             382.4            409.1            149.0           166.4
23    145.68, 1.10    4.34           351.1             506.9             91.2             16.2             393.1            414.8            141.7           162.3
====  ==============  =============  ================  ================  ===============  ===============  ===============  ===============  ==============  ==============

Result: PASS gather bound, all 24 banks meet one cycle at SS and FF, farthest bank 20 at 34.35 um, request setup 283.2/479.1 ps, hold 99.2/18.1 ps, return setup 380.1/404.3 ps, hold 147.7/168.3 ps (SS/FF)
