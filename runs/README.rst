.. ----------------------------------------------------------------------------
.. README.rst  Table of runs
.. ----------------------------------------------------------------------------

======
Runs
======

1. Table
========

Each run that decided something is listed below, with the commit it ran on.
Slacks are in ps at SS (setup) and FF (hold) with 5% derates, from the flow's
own reports unless the stage is sign-off. Area is standard-cell area. A dash
means the figure does not apply to the stage.

.. table:: Runs

   ===  ==========  =======  ==================  ======  =====  =====  ========  =====  =========  ======================================
   No.  Level       Commit   Stage reached       WNS     TNS    Hold   Overflow  DRC    Area um2   Record
   ===  ==========  =======  ==================  ======  =====  =====  ========  =====  =========  ======================================
   1    tile        4eef912  synthesis           -40.6   -483   -      -         -      2,066      first synthesis
   2    top         54ac6df  synthesis           -12     -      -      -         -      -          first synthesis
   3    tile        b255b32  placement           +23.8   0      +15.4  -         -      2,289      first placement
   4    top         b255b32  placement           +5.3    0      -52.3  -         -      -          first placement
   5    tile        b255b32  global route        +24.2   0      +10.0  0         -      2,338      first placement
   6    top         b255b32  global route        +28.6   0      +10.0  0         -      -          first placement
   7    tile        037c131  sign-off (routed)   +44.4   0      +7.7   0         0      2,314      first sign-off of the tile
   8    top         8246d97  bench               -       -      -      -         -      -          sustained symbol rate
   9    tile        abd6b80  sign-off PASS       +34.6   0      +10.2  0         0      2,321      tile signed off
   10   top         246da76  sign-off FAIL       +36.7   0      +6.1   0         0      4,993      first sign-off of the top
   11   top         6a989ee  CI, own checks      +14.0   0      +9.0   0         0      5,113      own checks pass: ratio 10.8%, skew 21.7 ps, flat hold +9.6 ps
   12   top         98e65a2  flow to GDS         +14.4   0      -0.3   0         0      5,190      top closed, flow's report with +15 ps hold margin
   13   top         da5c63a  sign-off PASS       +44.4   0      +9.5   0         0      5,190      top signed off
   14   tile        a97e714  sign-off PASS       +34.6   0      +10.2  0         0      2,320      make signoff from a clean clone, same files as the working tree's build
   15   top         a97e714  sign-off PASS       +44.4   0      +9.5   0         0      5,190      as above, own checks pass
   16   top         a97e714  sign-off slack      +52.6   0      +9.1   0         0      -          scan chains re-cut along the tree (scratch): hold cells 5,792 to 3,265
   17   tile        a97e714  sign-off PASS       +55.0   0      +10.0  0         0      -          density 0.62 (scratch), not adopted
   18   top         a97e714  sign-off power, ir  -       -      -      -         -      -          IR at the sustained load: 2.74% to 1.41% / 1.55% with the M8 pairs
   19   tile        632e296  sign-off PASS       +34.6   0      +10.2  0         0      2,320      make signoff from a clean clone, power over the sustained load
   20   top         632e296  sign-off PASS       +28.5   0      +7.5   0         0      5,035      as above, flat setup only +2.1 ps
   21   tile        ea2beff  sign-off PASS       +35.4   0      +10.2  0         0      2,320      release 1.0, chains end at their scan_out pins
   22   top         ea2beff  sign-off PASS       +49.9   0      +8.7   0         0      5,014      release 1.0, flat setup +29.0 ps, 3,264 hold cells
   23   tile        621fd91  bench, mutants      -       -      -      -         -      -          exact latencies in the bench: mutant 7 caught, 30 of 30
   24   top         621fd91  bench, mutants      -       -      -      -         -      -          as above, top mutants unchanged
   25   tile        2e07803  sign-off PASS       +35.4   0      +10.2  0         0      2,320      release 1.0.1, new bench, mutant 100 proved
   26   top         2e07803  sign-off PASS       +49.9   0      +8.7   0         0      5,014      release 1.0.1, layout as release 1.0
   27   top         3a30337  bench, mutants      -       -      -      -         -      -          clock gate check added, top mutants unchanged
   28   tile        df96eb2  sign-off PASS       +35.4   0      +10.2  0         0      2,320      ECO 1 on the routed tile, recorded
   29   top         df96eb2  sign-off FAIL       +49.9   0      +8.7   0         0      5,014      ECO 1 tiles, recorded; frozen refuses an unchanged top
   30   tile        df8ed4f  sign-off OPEN       +35.4   0      +10.2  0         0      2,320      released tile fails the tile bench's cut-off run
   31   top         df8ed4f  sign-off OPEN       +49.9   0      +8.7   0         0      5,014      released top, levels open on run 30
   32   tile        df8ed4f  sign-off PASS       +35.4   0      +10.2  0         0      2,320      release 1.0.2, ECO 1, mutant 104 caught
   33   top         df8ed4f  sign-off PASS       +49.9   0      +8.7   0         0      5,014      release 1.0.2, ECO 1 tiles, make signoff exit 0
   34   tile        bb567cd  flow to GDS         +40.4   0      +11.4  0         0      2,334      ECO 1 in the RTL, release flow: power reference
   35   top         bb567cd  flow to GDS         -1.9    -1.9   +0.2   0         0      -          as above, flow's own report
   36   top         60d4ae0  sign-off slack      +53.8   0      -0.1   0         0      -          flow reads sign-off's hold (-0.1 ps both), 1,627 hold cells
   37   top         ddd812e  sign-off FAIL       +15.2   0      +4.1   0         0      4,868      clean clone: 142.0 mW; RVT registers break the slew limit
   38   tile        be757bc  sign-off PASS       +7.8    0      +7.3   0         0      2,300      release 1.1 layout, recorded, 11.28 mW
   39   top         be757bc  sign-off PASS       +15.3   0      +4.7   0         0      4,890      release 1.1 layout, recorded, 142.07 mW, 1,771 hold cells
   40   tile        1bd2cc7  sign-off PASS       +7.8    0      +7.3   0         0      2,300      release 1.1, make signoff from a clean clone, exit 0
   41   top         1bd2cc7  sign-off PASS       +15.3   0      +4.7   0         0      4,890      release 1.1, same layouts as runs 38 and 39, 31 minutes
   42   tile        1bd2cc7  timing at 870 ps    -74.3   -26k   -      -         -      2,300      release 1.1 tile at the faster grade, record 24
   43   top         1bd2cc7  timing at 870 ps    -71.8   -12k   -      -         -      4,890      release 1.1 top at the faster grade, flat -74.3, record 24
   44   tile        8553481  sign-off PASS       +10.3   0      +9.1   0         0      2,322      release 1.2 tile at 870 ps, recorded, 12.63 mW, IR 0.31%
   45   top         122a2f0  sign-off PASS       +9.3    0      +12.7  0         0      4,964      release 1.2 top at 870 ps, recorded, 159.0 mW, 2,221 hold cells
   46   tile        af3d4a7  sign-off PASS       +10.3   0      +9.1   0         0      2,322      make signoff from a clean clone, as run 44
   47   top         af3d4a7  sign-off PASS       +9.3    0      +12.7  0         0      4,964      as above, exit 0 in 31 min; make ci fails
   48   tile        d369af8  sign-off PASS       +10.3   0      +9.1   0         0      2,322      release 1.2, make signoff from a clean clone
   49   top         d369af8  sign-off PASS       +9.3    0      +12.7  0         0      4,964      release 1.2, as runs 44 and 45, record 26
   50   tile        d0bd1d9  sign-off (trial)    +8.3    0      +9.6   0         0      2,334      islands on a trial tile, 10 checks, record 30
   51   top         d0bd1d9  final layout        -4.7    -4.7   +15.0  -         -      -          islands at the top, far scan outputs, record 32
   52   tile        d0bd1d9  final layout        +10.0   0      +3.7   -         -      -          leaves of at most 40 sinks, taken back
   53   tile        d0bd1d9  final layout        -15.9   -35    +4.4   -         -      -          scan outputs 30 ps inside, flow margin
   54   top         d0bd1d9  final layout        +34.5   0      +14.3  -         -      -          with release 1.2's top margins
   55   tile        bef7040  sign-off PASS       +1.5    0      +4.3   0         0      2,332      margins of records 27 and 28, record 32
   56   top         bef7040  sign-off FAIL       +10.2   0      +14.1  0         0      5,042      clocks: far spare flops' slew 153 ps
   57   top         bef7040  clock tree          -190.8  -4.8k  0.0    -         -      -          far leaves not balanced
   58   top         bef7040  routed repair       -22.0   -      -      -         -      -          far lines beside the leaves, stopped
   59   top         bef7040  routed repair       -       -      -      -         -      -          far lines at the taps, stopped
   60   top         16cac49  sign-off (copy)     +1.2    0      +13.3  0         0      5,023      far leaves behind tap drivers, record 32
   61   tile        16cac49  sign-off PASS       +1.5    0      +4.3   0         0      2,332      make signoff from a clean clone, record 33
   62   top         16cac49  sign-off PASS       +1.2    0      +13.3  0         0      5,023      as above, 158.3 mW, 2,087 hold cells
   63   tile        cebbb07  sign-off PASS       +1.5    0      +4.3   0         0      2,332      release 1.3, make signoff from a clean clone
   64   top         cebbb07  sign-off PASS       +1.2    0      +13.3  0         0      5,023      release 1.3, as runs 61 and 62, record 33
   65   edited top  (wt)     ECO stage, hold     -       -      -3.1   -         -      5,023      ECO 2, stitch into IRQ_ENABLE[1] misses, record 35
   66   edited top  (wt)     ECO stage, setup    -175.8  -      +10.5  -         -      5,023      DROPPED from its flop's QN over 130 um
   67   edited top  (wt)     ECO stage, setup    -77.0   -      +0.5   -         -      5,023      irq term before its hold buffers
   68   edited top  (wt)     ECO stage, setup    +0.7    0      +10.3  -         -      5,023      tapped axi_reset slows the thinnest AXI path
   69   edited top  (wt)     ECO stage, taps     -       -      -      -         -      -          clock leaf reaches a thin path's register
   70   edited top  f0d855c  ECO stage           +1.2    0      +11.0  0         0      5,023      ECO 2 layout, 28 spare cells, 50 nets
   71   edited top  (wt)     sign-off FAIL       +1.2    0      +11.0  0         0      5,023      bench patch missing: 13 runs; equiv, frozen pass
   72   edited top  f0d855c  sign-off (record)   +1.2    0      +11.0  0         0      5,023      30 of 31 checks, record rows then written
   73   tile        97e9728  sign-off PASS       +1.5    0      +4.3   0         0      2,332      release 1.4, make signoff from a clean clone
   74   top         97e9728  sign-off PASS       +1.2    0      +13.3  0         0      5,023      release 1.4, the release 1.3 top as run 62
   75   edited top  97e9728  sign-off PASS       +1.2    0      +11.0  0         0      5,023      release 1.4, ECO 2 as run 72, record 36
   76   edited top  fdf7922  timing trace        -       -      +11.0  -         -      -          clk leaf rerouted by ECO 2, synchronizer -3.38 ps, record 37
   77   top         (wt)     placement           -       -      -      -         -      -          revision B, axi_clk flops at 4_2, 5_2: 95 u_regs cells over 20 um
   78   top         (wt)     routed repair       -9.3    -      -      0         -      -          stopped: scan output 168; far gates upset a band line, 27.8 ps
   79   top         (wt)     routed repair       -21.8   -      -      0         -      -          setup repair on routed wires may buffer; taken back
   80   top         (wt)     routed repair       -0.8    -      -      0         -      -          band line trim counts later leaves (scratch); worst leaf 7.0 ps
   81   top         40b1d8b  final               +9.3    0      +13.1  0         -      -          register file in a region within reach: 18.60 um
   82   top         40b1d8b  sign-off FAIL       +9.4    0      +12.8  0         0      4,977      axi_clk leaf slew 65.2 ps at TT; skew check 30.36 ps
   83   top         2740653  final               +10.2   0      +14.0  0         -      -          axi_clk leaves at their registers' centre: skew 15.28 ps
   84   tile        2740653  sign-off PASS       +1.5    0      +4.3   0         0      2,332      layout of release 1.3, report renewed for the RTL change
   85   top         2740653  sign-off (stopped)  -       -      -      -         -      -          25 checks passed, stopped once run 87 found pins moved
   86   top         2740653  own checks          -       -      -      -         -      -          all pass; spare cost 0.37 points
   87   top         2740653  LEF pins            -       -      -      -         -      -          FAIL: 153 pins moved by the pin placer
   88   top         (wt)     routed repair       -21.3   -      -      0         -      -          release 1.4's pins fixed, region: AXI address inputs after hold repair
   89   top         (wt)     routed repair       -21.3   -      -      0         -      -          region a suggestion only (scratch): layout of run 88
   90   top         (wt)     routed repair       -4.9    -      -      0         -      -          registers alone in the region (scratch): 66 cells over 20 um
   91   top         (wt)     final               +5.3    0      +13.9  0         -      -          no region, release 1.4's pins (scratch): reach 134.19 um
   92   top         1a54504  sign-off PASS       +6.1    0      +13.8  0         0      5,026      revision B adopted: spare cost 0.36 points, record 38
   93   tile        001d597  sign-off PASS       +1.5    0      +4.3   0         0      2,332      release 2.0, make signoff from a clean clone, as release 1.3
   94   top         001d597  sign-off PASS       +6.1    0      +13.8  0         0      5,026      release 2.0, the layout of run 92, record 39
   95   top         (wt)     routed repair       -0.6    -      +11.8  0         -      -          run 88's case with the take-back: -21.26 to -0.64 ps, record 40
   96   tile        6aaa672  final               -15.9   -      +4.4   0         -      2,332      SLVT margin: view 866.111 ps; top as run 92, record 41
   97   tile        (wt)     routed repair       -24.4   -      +8.9   0         -      2,337      flops by cover at global placement: check of two sessions, record 41
   98   top         (wt)     final               +5.4    -      -      0         -      -          axi flops on the register file's leaves: 65-68 ps clock slew
   99   top         (wt)     final               +10.7   0      +13.1  0         -      -          axi flops on leaves of their own: spare cost 0.55 points
   100  top         (wt)     final               -1.6    -      -      0         -      -          own leaf on the register file's line: 0.52 points
   101  tile        1df8fe6  sign-off PASS       +7.6    0      +8.8   0         0      2,334      7 flops at global placement: tree 9 ps later, record 41
   102  top         1df8fe6  routed repair       -18.2   -      +13.0  0         -      -          run 101's views: far scan outputs
   103  tile        (wt)     final               -20.1   -      -      0         -      -          flops off the tree builder: tree still deeper
   104  tile        (wt)     final               -20.4   -      +4.3   0         -      2,336      cover behind the tree, 10 flops: tree of release 1.3
   105  top         (wt)     sign-off slack      +7.3    0      +11.5  0         -      -          run 104's views, ungated: flow -9.3, min period +2.81
   106  top         (wt)     sign-off slack      +10.7   0      +13.6  0         -      -          axi flops behind one gate: spare cost 0.35 points
   107  tile        (wt)     final               -11.6   -      +4.2   0         -      2,336      scan outputs held at -12 ps
   108  tile        1d6f23c  sign-off PASS       +2.8    0      +4.2   0         0      2,335      release 2.1 tile, record 41
   109  top         1d6f23c  sign-off            +10.4   0      +13.9  0         0      5,065      release 2.1 top, record 41
   110  tile        1c772e0  sign-off PASS       +2.8    0      +4.2   0         0      2,335      release 2.1, make signoff from a clean clone, as run 108
   111  top         1c772e0  sign-off PASS       +10.4   0      +13.9  0         0      5,065      release 2.1, the layout of run 109, record 42
   112  top         7faaacc  global route        -0.1    -      +0.5   0         -      -          trace: release 2.1 without the gate, 233 hold cells at global route, record 43
   113  top         7faaacc  global route        -15.6   -      +0.5   0         -      -          trace: release 2.1 with release 2.0's views, 219 cells, record 43
   114  top         001d597  global route        -0.8    -      +0.3   0         -      -          trace: release 2.0 with run 108's views, 345 cells, record 43
   115  top         (wt)     global route        -152.4  -      -      0         -      -          routes from the extraction rules: setup repair taken back, record 43
   116  top         (wt)     global route        +17.0   0      +0.3   0         -      -          rules, hold repaired first: 136 hold cells at global route, record 43
   117  top         24a123e  sign-off PASS       +11.0   0      +2.2   0         0      5,052      release 2.2 top: 1,282 hold cells, record 44
   118  tile        (wt)     routed repair       +2.4    -      +4.2   0         -      -          take-back case, release 2.1's stage keeps the cell, record 43
   119  tile        (wt)     routed repair       +0.3    -      +4.2   0         -      -          take-back case, the new stage takes it back, record 43
   120  top         (wt)     final               +0.3    0      +3.9   0         -      -          setup repair a few cells at a time at global route, record 44
   121  tile        f1da399  sign-off PASS       +2.8    0      +4.2   0         0      2,335      release 2.2, make signoff from a clean clone, as run 108
   122  top         f1da399  sign-off PASS       +11.0   0      +2.2   0         0      5,052      release 2.2, the layout of run 117, record 45
   123  top         (wt)     route power         -       -      -      -         -      -          scan output routes 0.0287 mW at sign-off, 0.4353 mW by the power script, record 46
   124  top         e9e2fa3  power reading       -       -      -      -         -      -          power script on run 122's layout: top's own 8.001 mW, record 47
   125  top         e9e2fa3  power reading       -       -      -      -         -      -          as run 124, tiles simulated from RTL: 7.594 mW against sign-off's 7.595, record 47
   126  top         (wt)     sign-off FAIL       +12.9   0      +2.8   0         0      4,921      scan outputs gated, scan input exceptions: crossings and constrained fail, record 48
   127  top         f00eacd  sign-off FAIL       +10.5   0      +3.0   0         0      4,945      scan outputs gated, scan inputs timed: record alone fails (area), record 48
   128  top         f00eacd  reorder on gates    -       -      -      -         -      -          reorder run again on run 127's gated top: 172 of 172 gates kept, record 48
   129  top         (wt)     sign-off PASS       +10.5   0      +3.0   0         0      4,945      run 127's layout, figures recorded again, own checks pass, record 48
   130  tile        97f0d89  sign-off PASS       +2.8    0      +4.2   0         0      2,335      release 2.3, make signoff from a clean clone, as run 108
   131  top         97f0d89  sign-off PASS       +10.5   0      +3.0   0         0      4,945      release 2.3, the layout of run 127, record 49
   132  top         (wt)     sign-off slack      +10.5   -      -37.3  -         -      -          release 2.3's layout, scan ports' 0 ps minimum: 16 to 24 scan inputs miss hold, record 50
   133  top         743914e  sign-off slack      +10.8   0      +1.6   0         -      -          top laid out with the 0 ps minimum: +1.6 ps at SS, flat -1.1 ps at SS, record 50
   134  top         c9ea11c  sign-off PASS       +10.8   0      +3.2   0         0      4,947      as 133 with slow-corner routed hold repair, own checks pass, record 50
   135  tile        2647196  sign-off PASS       +2.8    0      +4.2   0         0      2,335      make signoff from a clean clone, the tile of release 2.3, record 50
   136  top         2647196  sign-off PASS       +10.8   0      +3.2   0         0      4,947      make signoff from a clean clone, the layout of run 134, record 50
   ===  ==========  =======  ==================  ======  =====  =====  ========  =====  =========  ======================================

Runs marked (wt) ran on uncommitted versions of the ECO stage and its
configuration, in the working tree on commit b5e79a6 (runs 65 to 70) and
51a1c55 (run 71), where record 35 gives each version's change, or on the
revision B scripts in the making or in scratch copies of them (runs 77 to 80
and 88 to 91, record 38), or on the scripts of release 2.1 in the making or
in scratch copies of them (runs 95, 97, 98 to 100, 103 to 107, records 40
and 41; runs 95, 97 to 100 and 106 with 4 threads), or on the scripts of
release 2.2 in the making or in scratch copies of them (runs 115, 116 and
118 to 120, records 43 and 44; runs 118 and 119 with 4 threads), or on the
scripts of release 2.3 in the making (runs 123 and 126), or on commit c5e8a68
with the sign-off figures recorded again (run 129), or on the working tree
holding the constraints of commit 743914e before it was committed (run
132). The hold figures of runs 132 and 133 are their worst at SS. Runs 133
and 134 ran in a clone outside the project's folder, where sign-off
compares no lock. Runs 124 and 125 ran
with 4 threads on copies of run 122's layout. Runs 112
to 114 ran the commits named with the patches that record 43 gives. Run 70's stage and run 72's configuration are the
files that commit f0d855c holds. The edited
top's slacks of runs 65 to 70 come from the stage's own sessions, which time
the sign-off's constraints at one corner each, and those of runs 71 and 72
from sign-off.
