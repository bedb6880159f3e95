Global route congestion
=======================

The global route stage was started on slvt-4's clock tree database (RTL of
6d61726) with the constraints of 525e2af, at 8 threads. After 82 minutes it
was still in the first route, at the 23rd of the router's 50 extra
iterations for overflow, and it was stopped. The global route of slvt-1's
tree had been stopped after 3 h 30 min in the same way. Rb-2's tree (RTL of
c603775) had taken 18 min 45 s for its first route at 4 threads.

Probe sessions then routed slvt-4's tree and refill-2's (tree-1) with the
stage's layers and adjustments and no extra iterations, which shows the
overflow of the first pattern route in under a minute::

   Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         856143    502798     58.73%       20 /  1 / 15593
   M3        1375223    921132     66.98%        1 / 15 / 47785
   M4        1247079    733157     58.79%       18 /  1 / 13835
   M5        1381941    759808     54.98%        1 /  9 / 19743
   M6        1150656    480930     41.80%       12 /  1 / 11521
   M7        1095803    422289     38.54%        1 /  9 / 9683
   Total     7106845   3820114     53.75%       53 / 36 / 118160
   wns max -105.4

Refill-2's tree gave 115,312, so the SLVT swap and the clock gate moves of
slvt-4 are not the cause. With the trunk's double-spacing rule removed the
router still entered its extra iterations. With five extra iterations in
place of 50, the router then took the double spacing off trunk nets ten at a
time (GRT-0273) and repeated its iterations, and neither probe had ended
after 20 minutes.

The overflow lies in the middle of the block. Of the first 20,000 overflowing
routing cells of the report, counted in 26 um squares, most lie between
x = 78 and 208 um and y = 104 and 182 um, under the notch's inner corner,
with the most (11,870) at x = 156 to 182 um and y = 104 to 130 um. The cell
density there, counted in 13 um squares, is 75 to 94%, where the block as a
whole is at 56% and the north-west and the SRAM field at 20 to 60%::

   y (um)  x = 78   91  104  117  130  143  156  169  182
   156       85   77   71   88   85   69    -    -    -
   143       86   81   83   91   75   69   60   58   54
   130       84   86   85   84   94   90   87   78   71
   117       77   70   64   73   78   83   74   65   51
   104       81   72   70   66   75   87   71   67   58

Global placement spreads to a density of 0.62 and the egress slice regions
are sized for 0.55, but repair and the clock tree added 22% to the cell area
after synthesis, mostly beside the logic that they repaired. The channels
between the slice regions, which hold the accept logic and the repair
buffers, are as dense as the regions.

The placement is now made again at lower densities, and its first pattern
route is compared with the figures above before a clock tree is built.
