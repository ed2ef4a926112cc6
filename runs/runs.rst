Runs
=== =============== ======== ====================== ====== ======== ====== ======= ==== ======== === =========================
run level           revision stage reached          cells  area um2 WNS ps TNS ps  hold overflow DRC record
=== =============== ======== ====================== ====== ======== ====== ======= ==== ======== === =========================
1   canceller_slice base     synthesis, four lanes  8,589  2,665.9  -44.8  -1,549                    canceller_slice_synthesis
2   reference_unit  base     synthesis              9,118  4,147.8  -55.3  -1,265                    reference_unit_synthesis
3   fragaria_sic    base     synthesis              6,258  1,072.6  -178.4 -21,913                   fragaria_sic_synthesis
4   canceller_slice base     synthesis, six lanes   17,836 3,912.7  -54.4  -4,596                    canceller_slice_synthesis
5   canceller_slice base     synthesis, SLVT priced 17,499 3,887.0  -82.9  -8,317                    canceller_slice_synthesis
6   canceller_slice final    synthesis, SLVT priced 17,562 3,949.9  -71.7  -6,749                    canceller_slice_synthesis
7   reference_unit  base     synthesis, SLVT priced 9,208  4,158.5  -33.8  -678                      reference_unit_synthesis
8   reference_unit  final    synthesis, SLVT priced 10,350 4,330.2  -72.3  -9,500                    reference_unit_synthesis
9   canceller_slice base     detailed placement     18,671 4,263.9  28.1   0                         canceller_slice_placement
10  canceller_slice final    detailed placement     18,902 4,364.0  34.5   0                         canceller_slice_placement
11  reference_unit  base     detailed placement     9,580  4,457.9  44.7   0                         reference_unit_placement
12  reference_unit  final    detailed placement     10,877 4,654.9  32.0   0                         reference_unit_placement
13  canceller_slice base     detailed placement     19,346 4,348.8  28.6   0                         placement_sizing_and_slvt
14  canceller_slice final    detailed placement     19,777 4,472.3  28.1   0                         placement_sizing_and_slvt
15  reference_unit  base     detailed placement     9,629  4,458.4  44.1   0                         placement_sizing_and_slvt
16  reference_unit  final    detailed placement     10,791 4,658.3  33.8   0                         placement_sizing_and_slvt
17  canceller_slice base     detailed placement     19,775 4,399.3  34.0   0                         partition_grid
18  canceller_slice final    detailed placement     18,897 4,363.4  14.7   0                         partition_grid
19  reference_unit  base     detailed placement     9,629  4,458.4  44.1   0                         partition_grid
20  reference_unit  final    detailed placement     10,791 4,658.3  31.8   0                         partition_grid
21  fragaria_sic    base     routed, placed views                   32.7   0       13.5 0        0   fragaria_sic_route
22  fragaria_sic    base     routed, placed views   13,273 1,994.3  43.6   0       13.3 0        0   fragaria_sic_route
23  canceller_slice base     global route, 7.6 um                                       1,603        canceller_slice_routing
24  canceller_slice base     global route, RVT tree                 -56.9  -13,587 10.7 0            canceller_slice_routing
25  canceller_slice base     global route, LVT tree                 -45.2  -7,358  10.4 0            canceller_slice_routing
26  canceller_slice base     global route, early                    2.8    0       10.4 0            canceller_slice_routing
27  canceller_slice base     finished, extracted    22,105 4,620.0  21.3   0       9.4  0        0   canceller_slice_routing
28  reference_unit  base     finished, extracted    11,581 4,670.0  21.1   0       11.1 0        0   reference_unit_routing
29  fragaria_sic    base     finished, extracted    14,096 2,044.8  1.1    0       10.2 0        0   fragaria_sic_routing
30  fragaria_sic    base     finished, extracted    12,564 1,919.5  44.9   0       5.0  0        0   fragaria_sic_routing
31  canceller_slice base     sign-off, electrical   22,105 4,620.0  21.3   0       9.4  0        0   partition_signoff_fixes
32  canceller_slice base     finished, port buffers                 13.6   0       10.6 0        0   partition_signoff_fixes
33  canceller_slice base     finished, SRAM buffers                 -0.9   -1      11.2 0        0   partition_signoff_fixes
34  canceller_slice base     finished, extracted    22,847 4,732.0  22.4   0       8.4  0        0   partition_signoff_fixes
35  reference_unit  base     finished, extracted    11,214 4,639.0  31.3   0       10.2 0        0   partition_signoff_fixes
36  canceller_slice final    global route, free                                         5,589        final_revision_partitions
37  canceller_slice final    finished, extracted    22,200 4,707.0  15.1   0       9.3  0        0   final_revision_partitions
38  reference_unit  final    finished, extracted    12,699 4,876.0  23.9   0       10.9 0        0   final_revision_partitions
39  fragaria_sic    base     finished, RVT tree     11,855 1,853.5  62.5   0       6.3  0        0   fragaria_sic_clock_tree
40  fragaria_sic    base     finished, LVT tree     11,322 1,803.7  63.4   0       6.0  0        0   fragaria_sic_clock_tree
41  fragaria_sic    final    finished, LVT tree     14,563 2,301.7  98.2   0       5.3  0        0   fragaria_sic_clock_tree
42  canceller_slice base     sign-off               21,797 4,578.5  34.6   0       9.1           0   partition_signoff
43  canceller_slice final    sign-off               22,200 4,673.0  18.9   0       8.8           0   partition_signoff
44  reference_unit  base     sign-off               11,214 4,598.3  39.3   0       10.2          0   partition_signoff
45  fragaria_sic    base     finished, extracted    11,214 1,799.1  74.3   0       6.1  0        0   fragaria_sic_signoff
46  fragaria_sic    final    finished, extracted    14,454 2,284.1  76.2   0       5.6  0        0   fragaria_sic_signoff
47  canceller_slice base     sign-off, filled       21,797 4,578.5  34.6   0       9.1           0   partition_signoff
48  reference_unit  base     sign-off PASS          11,214 4,598.3  39.3   0       10.2          0   partition_signoff
49  canceller_slice final    sign-off PASS          22,200 4,673.0  18.9   0       8.8           0   partition_signoff
50  reference_unit  final    sign-off PASS          12,699 4,835.2  32.9   0       10.9          0   partition_signoff
51  canceller_slice base     sign-off PASS          21,797 4,578.5  34.6   0       9.1           0   partition_signoff
52  fragaria_sic    base     sign-off PASS          11,214 1,799.1  114.6  0       6.1           0   fragaria_sic_signoff
53  fragaria_sic    final    sign-off PASS          14,454 2,284.1  112.6  0       5.2           0   fragaria_sic_signoff
54  fragaria_sic    base     sign-off, record fail  11,214 1,799.1  114.6  0       6.1           0   top_signoff_pass
55  fragaria_sic    final    sign-off PASS          14,454 2,284.1  112.6  0       5.2           0   top_signoff_pass
56  fragaria_sic    base     sign-off PASS          11,214 1,799.1  114.6  0       6.1           0   top_signoff_pass
57  fragaria_sic    final    global route, 8 um     11,540 2,020.9  172.0  0            0            fragaria_sic_outline
58  fragaria_sic    final    global route, 7 um     11,402 1,994.0  156.5  0            0            fragaria_sic_outline
59  reference_unit  base     sign-off PASS, resized 11,310 4,592.8  28.6   0       10.8 0        0   reference_unit_resize
60  reference_unit  final    sign-off PASS, resized 12,643 4,808.1  38.3   0       10.2 0        0   reference_unit_resize
61  canceller_slice final    routed, pin faults            4,643    31.9   0       9.0  0        14  canceller_slice_floorplan
62  canceller_slice base     sign-off, 2 fail       21,346 4,561.3  33.1   0       9.6  0        0   canceller_slice_floorplan
63  canceller_slice final    sign-off, 6 fail       22,243 4,706.1  42.5   0       11.5 0        0   canceller_slice_floorplan
64  fragaria_sic    base     slack PASS, func ECO   11,366 1,813.3  141.6  0       6.5  0        0   fragaria_sic_closure
65  fragaria_sic    final    slack PASS, func ECO   13,071 2,165.5  141.8  0       1.1  0        0   fragaria_sic_closure
66  fragaria_sic    base     slack PASS, both modes 11,496 1,823.7  96.3   0       8.0  0        0   fragaria_sic_closure
67  fragaria_sic    final    slack PASS, both modes 13,211 2,175.9  141.8  0       4.9  0        0   fragaria_sic_closure
68  canceller_slice base     sign-off PASS, clean   21,346 3,131.3  33.1   0       9.6  0        0   signoff_record
69  reference_unit  base     sign-off PASS, clean   11,310 1,783.8  28.6   0       10.8 0        0   signoff_record
70  fragaria_sic    base     sign-off PASS, clean   11,496 1,823.7  96.3   0       8.0  0        0   signoff_record
71  canceller_slice final    sign-off PASS, clean   22,243 3,276.1  42.5   0       11.5 0        0   signoff_record
72  reference_unit  final    sign-off PASS, clean   12,643 1,999.1  38.3   0       10.2 0        0   signoff_record
73  fragaria_sic    final    sign-off PASS, clean   13,211 2,175.9  141.8  0       4.9  0        0   signoff_record
74  canceller_slice base     release PASS           21,346 3,131.3  33.1   0       9.6  0        0   release_1.0
75  reference_unit  base     release PASS           11,310 1,783.8  28.6   0       10.8 0        0   release_1.0
76  fragaria_sic    base     release PASS           11,496 1,823.7  96.3   0       8.0  0        0   release_1.0
77  canceller_slice final    release PASS           22,243 3,276.1  42.5   0       11.5 0        0   release_1.0
78  reference_unit  final    release PASS           12,643 1,999.1  38.3   0       10.2 0        0   release_1.0
79  fragaria_sic    final    release PASS           13,211 2,175.9  141.8  0       4.9  0        0   release_1.0
80  canceller_slice final    power, release 1.0                                                      power_breakdown
81  reference_unit  final    power, release 1.0                                                      power_breakdown
82  fragaria_sic    final    power, release 1.0                                                      power_breakdown
83  canceller_slice final    power, SRAM gates                                                       power_breakdown
84  reference_unit  final    power, SRAM gates                                                       power_breakdown
85  canceller_slice final    timing FAIL, scan_en                   38.6   0       -46              scan_enable_timing
86  canceller_slice final    power, recovery                                                         power_breakdown
87  canceller_slice final    timing PASS, scan_en                   35.7   0       7.0               scan_enable_timing
88  reference_unit  final    timing PASS, scan_en                   39.6   0       10.5              scan_enable_timing
89  fragaria_sic    base     flat timing PASS                       90.2   0       6.3               scan_enable_timing
90  canceller_slice base     sign-off PASS, record  21,707 3,189.7  39.2   0       12.1 0        0   signoff_record_1.1
91  reference_unit  base     sign-off PASS, record  11,484 1,810.7  32.5   0       11.6 0        0   signoff_record_1.1
92  fragaria_sic    base     sign-off PASS, record  10,248 1,713.7  90.2   0       6.3  0        0   signoff_record_1.1
93  canceller_slice final    sign-off PASS, record  22,343 3,281.2  35.7   0       7.0  0        0   signoff_record_1.1
94  reference_unit  final    sign-off PASS, record  13,274 2,073.3  39.6   0       10.5 0        0   signoff_record_1.1
95  fragaria_sic    final    sign-off PASS, record  12,599 2,121.0  93.7   0       7.6  0        0   signoff_record_1.1
96  canceller_slice base     release PASS           21,707 3,189.7  39.2   0       12.1 0        0   release_1.1
97  reference_unit  base     release PASS           11,484 1,810.7  32.5   0       11.6 0        0   release_1.1
98  fragaria_sic    base     release PASS           10,248 1,713.7  90.2   0       6.3  0        0   release_1.1
99  canceller_slice final    release PASS           22,343 3,281.2  35.7   0       7.0  0        0   release_1.1
100 reference_unit  final    release PASS           13,274 2,073.3  39.6   0       10.5 0        0   release_1.1
101 fragaria_sic    final    release PASS           12,599 2,121.0  93.7   0       7.6  0        0   release_1.1
102 canceller_slice base     metal, PASS, record    21,707 3,189.7  39.1   0       12.1 0        0   metal_change
103 canceller_slice final    metal, PASS, record    22,343 3,281.2  35.7   0       6.5  0        0   metal_change
104 fragaria_sic    base     metal, record          10,248 1,713.7  91.2   0       6.3  0        0   metal_change
105 fragaria_sic    final    metal, record          12,599 2,121.0  62.5   0       7.6  0        0   metal_change
106 canceller_slice base     release PASS, metal    21,707 3,189.7  39.1   0       12.1 0        0   release_1.2
107 reference_unit  base     release PASS           11,484 1,810.7  32.5   0       11.6 0        0   release_1.2
108 fragaria_sic    base     release PASS, metal    10,248 1,713.7  91.2   0       6.3  0        0   release_1.2
109 canceller_slice final    release PASS, metal    22,343 3,281.2  35.7   0       6.5  0        0   release_1.2
110 reference_unit  final    release PASS           13,274 2,073.3  39.6   0       10.5 0        0   release_1.2
111 fragaria_sic    final    release PASS, metal    12,599 2,121.0  62.5   0       7.6  0        0   release_1.2
112 canceller_slice base     whole, --record        18,987 3,153.0  41.9   0       9.3  0        0   slice_power
113 canceller_slice final    whole, --record        20,255 3,356.3  38.8   0       6.2  0        0   slice_power
114 reference_unit  base     whole, --record        11,484 1,810.7  32.5   0       11.6 0        0   slice_power
115 reference_unit  final    whole, --record        13,274 2,073.3  39.6   0       10.5 0        0   slice_power
116 fragaria_sic    base     whole, --record        11,078 1,790.8  69.7   0       6.2  0        0   slice_power
117 fragaria_sic    final    whole, --record        13,484 2,201.6  52.7   0       6.1  0        0   slice_power
118 canceller_slice base     release PASS           18,987 3,153.0  41.9   0       9.3  0        0   release_1.3
119 canceller_slice final    release PASS           20,255 3,356.3  38.8   0       6.2  0        0   release_1.3
120 reference_unit  base     release PASS           11,484 1,810.7  32.5   0       11.6 0        0   release_1.3
121 reference_unit  final    release PASS           13,274 2,073.3  39.6   0       10.5 0        0   release_1.3
122 fragaria_sic    base     release PASS           11,078 1,790.8  69.7   0       6.2  0        0   release_1.3
123 fragaria_sic    final    release PASS           13,484 2,201.6  52.7   0       6.1  0        0   release_1.3
124 fragaria_sic    base     ECO, class margins     10,686          88.5   0       6.2           0   input_hold_margin
125 fragaria_sic    final    ECO, class margins     13,301          57.0   0       6.1           0   input_hold_margin
126 slice_46        base     trial, to GDS          19,123          31.9   0       8.2  0        0   slice_46_trial
127 slice_46        final    trial, to GDS          18,667          33.3   0       5.9  0        0   slice_46_trial
128 canceller_slice base     whole, --record        18,987 3,153.0  41.9   0       9.3  0        0   variant_46_record
129 canceller_slice final    whole, --record        20,255 3,356.3  38.8   0       6.2  0        0   variant_46_record
130 reference_unit  base     whole, --record        11,484 1,810.7  32.5   0       11.6 0        0   variant_46_record
131 reference_unit  final    whole, --record        13,274 2,073.3  39.6   0       10.5 0        0   variant_46_record
132 fragaria_sic    base     whole, --record        10,686 1,762.5  88.5   0       6.2  0        0   variant_46_record
133 fragaria_sic    final    whole, --record        13,301 2,186.8  57.0   0       6.1  0        0   variant_46_record
134 slice_46        base     whole, --record        19,943 3,271.6  33.6   0       7.2  0        0   variant_46_record
135 slice_46        final    whole, --record        20,067 3,281.2  36.8   0       11.1 0        0   variant_46_record
136 reference_46    base     whole, --record        11,753 1,829.3  40.5   0       10.8 0        0   variant_46_record
137 reference_46    final    whole, --record        13,277 2,059.6  37.2   0       10.9 0        0   variant_46_record
138 top_46          base     whole, --record        10,511 1,743.0  49.5   0       7.2  0        0   variant_46_record
139 top_46          final    whole, --record        13,048 2,160.2  59.8   0       7.0  0        0   variant_46_record
140 canceller_slice base     release PASS           18,987 3,153.0  41.9   0       9.3  0        0   release_2.0
141 canceller_slice final    release PASS           20,255 3,356.3  38.8   0       6.2  0        0   release_2.0
142 reference_unit  base     release PASS           11,484 1,810.7  32.5   0       11.6 0        0   release_2.0
143 reference_unit  final    release PASS           13,274 2,073.3  39.6   0       10.5 0        0   release_2.0
144 fragaria_sic    base     release PASS           10,686 1,762.5  88.5   0       6.2  0        0   release_2.0
145 fragaria_sic    final    release PASS           13,301 2,186.8  57.0   0       6.1  0        0   release_2.0
146 slice_46        base     release PASS           19,943 3,271.6  33.6   0       7.2  0        0   release_2.0
147 slice_46        final    release PASS           20,067 3,281.2  36.8   0       11.1 0        0   release_2.0
148 reference_46    base     release PASS           11,753 1,829.3  40.5   0       10.8 0        0   release_2.0
149 reference_46    final    release PASS           13,277 2,059.6  37.2   0       10.9 0        0   release_2.0
150 top_46          base     release PASS           10,511 1,743.0  49.5   0       7.2  0        0   release_2.0
151 top_46          final    release PASS           13,048 2,160.2  59.8   0       7.0  0        0   release_2.0
152 canceller_slice base     record PASS            18,987 3,153.0  41.9   0       9.3  0        0   release_2.1
153 canceller_slice final    record PASS            20,255 3,356.3  38.8   0       6.2  0        0   release_2.1
154 reference_unit  base     record PASS            11,484 1,810.7  32.5   0       11.6 0        0   release_2.1
155 reference_unit  final    record PASS            13,274 2,073.3  39.6   0       10.5 0        0   release_2.1
156 fragaria_sic    base     record PASS            10,700 1,758.3  74.1   0       7.1  0        0   release_2.1
157 fragaria_sic    final    record PASS            13,144 2,178.4  64.0   0       7.2  0        0   release_2.1
158 slice_46        base     record PASS            19,943 3,271.6  33.6   0       7.2  0        0   release_2.1
159 slice_46        final    record PASS            20,067 3,281.2  36.8   0       11.1 0        0   release_2.1
160 reference_46    base     record PASS            11,753 1,829.3  40.5   0       10.8 0        0   release_2.1
161 reference_46    final    record PASS            13,277 2,059.6  37.2   0       10.9 0        0   release_2.1
162 top_46          base     record PASS            10,460 1,743.1  78.0   0       7.5  0        0   release_2.1
163 top_46          final    record PASS            13,228 2,175.7  57.3   0       7.0  0        0   release_2.1
164 canceller_slice base     clean clone PASS       18,987 3,153.0  41.9   0       9.3  0        0   release_2.1
165 canceller_slice final    clean clone PASS       20,255 3,356.3  38.8   0       6.2  0        0   release_2.1
166 reference_unit  base     clean clone PASS       11,484 1,810.7  32.5   0       11.6 0        0   release_2.1
167 reference_unit  final    clean clone PASS       13,274 2,073.3  39.6   0       10.5 0        0   release_2.1
168 fragaria_sic    base     clean clone PASS       10,700 1,758.3  74.1   0       7.1  0        0   release_2.1
169 fragaria_sic    final    clean clone PASS       13,144 2,178.4  64.0   0       7.2  0        0   release_2.1
170 slice_46        base     clean clone PASS       19,943 3,271.6  33.6   0       7.2  0        0   release_2.1
171 slice_46        final    clean clone PASS       20,067 3,281.2  36.8   0       11.1 0        0   release_2.1
172 reference_46    base     clean clone PASS       11,753 1,829.3  40.5   0       10.8 0        0   release_2.1
173 reference_46    final    clean clone PASS       13,277 2,059.6  37.2   0       10.9 0        0   release_2.1
174 top_46          base     clean clone PASS       10,460 1,743.1  78.0   0       7.5  0        0   release_2.1
175 top_46          final    clean clone PASS       13,228 2,175.7  57.3   0       7.0  0        0   release_2.1
176 canceller_slice base     release bars PASS      18,987 3,153.0  41.9   0       9.3  0        0   release_2.1
177 canceller_slice final    release bars PASS      20,255 3,356.3  38.8   0       6.2  0        0   release_2.1
178 reference_unit  base     release bars PASS      11,484 1,810.7  32.5   0       11.6 0        0   release_2.1
179 reference_unit  final    release bars PASS      13,274 2,073.3  39.6   0       10.5 0        0   release_2.1
180 fragaria_sic    base     release bars PASS      10,700 1,758.3  74.1   0       7.1  0        0   release_2.1
181 fragaria_sic    final    release bars PASS      13,144 2,178.4  64.0   0       7.2  0        0   release_2.1
182 slice_46        base     release bars PASS      19,943 3,271.6  33.6   0       7.2  0        0   release_2.1
183 slice_46        final    release bars PASS      20,067 3,281.2  36.8   0       11.1 0        0   release_2.1
184 reference_46    base     release bars PASS      11,753 1,829.3  40.5   0       10.8 0        0   release_2.1
185 reference_46    final    release bars PASS      13,277 2,059.6  37.2   0       10.9 0        0   release_2.1
186 top_46          base     release bars PASS      10,460 1,743.1  78.0   0       7.5  0        0   release_2.1
187 top_46          final    release bars PASS      13,228 2,175.7  57.3   0       7.0  0        0   release_2.1
=== =============== ======== ====================== ====== ======== ====== ======= ==== ======== === =========================

Synthesis slack is the synthesis report's, with ideal clocks and wires by
fan-out before any repair; synthesis' own estimate of the layout met the
clock in every run above.

Two whole ``make signoff`` runs from a clean checkout are not rows of their
own, since they cover every level. The first, at 3a7e18f, built every
layout and passed its project checks, but its six sign-off runs stopped at
once, because they were given ``--release`` and ``--record`` together; runs
68 to 73 then recorded the figures on its layouts (``signoff_record``). The
second, at 2d3e8f3, is the release run, runs 74 to 79 (``release_1.0``).

Two more whole ``make signoff`` runs are not rows of their own. The one at
a2cb270 was stopped while the base revision's sign-off ran, since CI had
shown the mutant check failing there (runs/verification_closure.rst). The
one at f8230a1 built both revisions and passed every level's sign-off run in
the base revision, and failed only its flat timing
(runs/scan_enable_timing.rst); it was stopped in the final revision once the
cause was found. Runs 90 to 95 are the whole runs of the next one, at
584c23f, which reused those layouts where their inputs had not changed.

Runs 96 to 101 are the whole runs of the release run of release 1.1, one
``make signoff`` of 0c0250a from a clean checkout with ``--release``
(``release_1.1``). Every figure that sign-off records equals that of runs 90
to 95.

Runs 102 to 105 are the whole sign-off runs of release 1.2's change in metal
on the layouts of runs 96 to 101, with ``--record`` (``metal_change``). The
two runs of the top failed only the levels check, which judges where the
partitions' GDS came from in that build.

Runs 106 to 111 are the whole runs of the release run of release 1.2, one
``make signoff`` of ab430c5 from a clean checkout with ``--release``
(``release_1.2``); every figure equals its record. A first release run, of
519119a, passed every whole run but the record check of both tops and is
described in ``metal_change``.


Two more whole ``make signoff`` runs of release 1.3's work are not rows of
their own. The one at 12b7842, in the development build, passed every layout
and the reference unit's runs; the slices failed only the record check,
whose figures the changes had moved, and the tops failed the rtl check on
the operand select's lag registers and with it the levels and record
checks; flat timing at FF then missed input hold by up to 7.3 ps (func) and
14.5 ps (shift). The first run with ``--record``, at 0930cb4, failed the
base slice's clocks check (port skew 46.9 ps against 45.2 ps, from the gated
pin registers) and was stopped. Both are described in ``slice_power``, with
the fixes that followed.

Runs 112 to 117 recorded the figures of release 1.3's layouts with
``--record``: the partitions' four runs and a first pair of top runs came
from one ``make signoff`` of 14e226d from a clean checkout, which was stopped
after them; the tops' rows were then recorded again (runs 116 and 117) at
2f96f50, after the top's ECO took a larger hold margin on its inputs
(``slice_power``). Runs 118 to 123 are the whole runs of the release run of
release 1.3 (``release_1.3``).

Runs 124 and 125 redid only the top's ECO stage and what follows it on
release 1.3's partitions and routed tops, with a hold margin for each class
of inputs, and were judged by sign-off's slack and electrical checks and by
flat timing (``input_hold_margin``). Runs 126 and 127 laid out the
46.08 MS/s variant's slice (``slice_46`` is ``canceller_slice`` built with
``FRAGARIA_46``) from synthesis to GDS with 16 kept words, judged by
sign-off's checks of layout, timing, power and drop but not by a whole run
(``slice_46_trial``).

Runs 128 to 139 are the whole sign-off runs of one ``make signoff
SIGNOFF_FLAGS=--record`` of both variants at commit 67f15ad, which recorded
their figures in ``runs/signoff.csv`` (``variant_46_record``).
``reference_46`` and ``top_46`` are the 46.08 MS/s variant's
``reference_unit`` and ``fragaria_sic``, as ``slice_46`` is its
``canceller_slice``.

The power-only runs of sign-off (``--only power,goals``) are not rows of
their own: the set switch runs on release 1.3's layouts and on the
46.08 MS/s variant's layouts (``LEVEL[_46]-set-switch-N[-final]``) are
described in ``set_switch_power``, and the 46.08 MS/s variant's full-scale
runs, made on the layouts of runs 134 to 139, give
``full_scale_table-46.rst`` and are described in ``variant_46_record``.

Runs 140 to 151 are the whole runs of the release run of release 2.0, one
``make signoff`` of 23090ec from a clean checkout with ``--release`` that
built both variants (``release_2.0``); every figure equals that of runs 128
to 139, and each of the twelve final DEFs that of the development build
whose copy they were recorded on.

Runs 152 to 163 are the whole runs of one ``make signoff
SIGNOFF_FLAGS=--record`` of both variants at commit 1714609, which mends
the top's handling of ``ENABLE`` without TX frames and of a repeated set
request, and times shift mode with a scan clock at each clock port
(``release_2.1``). They recorded their figures in ``runs/signoff.csv``.
The partitions came out with the figures of runs 140 to 143 and 146 to
149; the tops are new.

Runs 164 to 175 are the whole runs of a second ``make signoff
SIGNOFF_FLAGS=--record`` at 1714609, from a clean clone with an empty
build folder, beside the first. Every figure, the record and each of the
twelve final DEFs equal those of runs 152 to 163.

Runs 176 to 187 are each level's whole sign-off run alone with
``--release`` at 480cce5, whose design and scripts are 1714609's, on the
layouts of runs 164 to 175 (``release_2.1``). Every one passed and found
its figures within the record of runs 152 to 163.
