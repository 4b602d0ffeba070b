=======================================
Runs
=======================================

Every figure is at the slow corner (1.08 V, 125 C) with placement
parasitics, 5% derate and the specification's uncertainty, except at
global route (global-route parasitics) and after detailed route (OpenRCX). Run 02's WNS is
after timing repair in detailed placement. Run 03's is after legalization and
before repair_timing, which had not finished. Overflow marked "est." is
the estimate of the placement stage's own global route. A sign-off row
gives the sign-off run's own timing, which scales the extracted
capacitance by 1.12 at the slow corner.

.. table:: Runs

   ===  =======  ==================  ========  ========  ======  ==========  ===  ====================
   Run  Commit   Stage reached       WNS (ns)  TNS (ns)  Hold    Overflow    DRC  Standard cells
   ===  =======  ==================  ========  ========  ======  ==========  ===  ====================
   01   d8a8380  synthesis           --        --        --      --          --   109,729, 1.48 mm2
   02   539f3c9  detailed placement  -2.579    -608.3    --      --          --   1.99 mm2 placed
   03   dd31bc5  legalization        -1.740    -871.6    --      --          --   1.74 mm2 synthesized
   04   21f40bb  detailed placement  -0.874    -153.8    --      4,443 est.  --   115,400 cells
   05   9fafc88  detailed placement  -0.975    -234.0    --      2,020 est.  --   run 04 netlist
   06   9fafc88  detailed placement  -0.825    -11.7     --      2,059 est.  --   97,743 cells
   06   9fafc88  clock tree          -1.012    -23.8     0.039   --          --   109,761 placed
   06   9fafc88  global route        --        --        --      3,143       --   with -allow_congestion
   07   735c8c4  detailed placement  -0.030    -0.057    --      1,228 est.  --   98,026 cells
   07   735c8c4  clock tree          -0.230    -4.9      0.020   --          --   112,588 placed
   07   735c8c4  global route        --        --        --      703         --   lower derating
   07   735c8c4  detailed route      -9.253    -281.3    -0.958  --          558  1.79 mm2, 119,338 inst.
   08   735c8c4  detailed placement  +0.013    0.0       --      929 est.    --   back gaps blocked
   08   735c8c4  clock tree          -0.178    -7.0      0.044   --          --   SRAM branch by channel
   08   735c8c4  global route        -6.136    -471.9    -0.496  687         --   detailed route stopped
   09   c7b2d1b  detailed placement  +0.021    0.0       --      285 est.    --   98,203 cells
   09   c7b2d1b  clock tree          -0.208    -5.9      -0.068  --          --   fast hold -0.272
   09   c7b2d1b  global route        -1.900    -294.2    -0.517  146         --   fast hold -0.698
   09   c7b2d1b  detailed route      -2.004    -34.5     -0.478  --          3    7 antenna nets
   09   c7b2d1b  timing ECO          -0.115    -0.827    +0.058  --          0    1 antenna net
   10   c7b2d1b  detailed placement  -0.009    -0.012    --      370 est.    --   4 threads
   10   c7b2d1b  global route        -1.224    -312.4    -0.847  0           --   north channel 170 um
   11   c7b2d1b  detailed placement  -0.676    -10.6     --      375 est.    --   98,223 cells
   11   c7b2d1b  clock tree          -0.746    -18.3     0.054   --          --   fanout split, allowance 0
   11   c7b2d1b  global route        -1.602    -314.3    -0.342  0           --   fast hold -0.373
   11   c7b2d1b  detailed route      -3.922    --        -0.154  --          0    6 antenna nets
   11   c7b2d1b  ECO and finish      -1.431    -48.8     +0.024  --          0    1 antenna net, nominal RC
   11   c7b2d1b  sign-off            -1.947    -114.5    -0.142  --          0    full run, 121,844 inst.
   12   c7b2d1b  global route        -1.180    -105.5    -0.056  0           --   repair at global route
   12   c7b2d1b  ECO estimate        -1.069    -57.5     +0.050  --          0    capacitance x1.12 slow
   12a  c7b2d1b  sign-off, partial   -1.655    -164.1    -0.065  --          0    clock leaves split
   12b  c7b2d1b  finish              -2.078    -159.6    +0.054  --          0    buf_8 swap, reverted
   13   bd07a5c  detailed placement  -0.529    -5.6      --      552 est.    --   outline 56%, old RTL
   13   bd07a5c  clock tree          -0.641    -14.7     0.052   --          --   channel registers moved
   13   bd07a5c  global route        -0.732    -111.1    -0.478  0           --   SRAM input buffers
   14   86b4e94  synthesis           --        --        --      --          --   98,229 cells, 11,503 flops
   14   d57185a  detailed placement  -0.646    -9.6      --      757 est.    --   copies, fitted wire RC
   14   d57185a  clock tree          -0.693    -20.2     0.088   --          --   fast hold 0.049
   14   d57185a  global route        -0.571    -70.2     -0.218  0           --   fast hold -0.369 (scan)
   14   d57185a  detailed route      --        --        --      --          0    6 antenna nets
   14   d57185a  ECO and finish      -0.640    -8.0      +0.134  --          0    4 antenna nets, x1.12 SPEF
   14   ae7e3ed  sign-off, partial   -0.640    -8.0      -0.045  --          0    22 endpoints, 123,204 inst.
   15   b58b4c1  synthesis           --        --        --      --          --   98,988 cells, 12,239 flops
   15   c34a07f  detailed placement  -0.436    -2.0      --      756 est.    --   logic-depth stages merged
   15   c34a07f  clock tree          -0.569    -27.5     0.050   --          --   12 threads
   15   c34a07f  global route        -0.973    -87.3     0.050   0           --   fast hold -0.279
   15   c34a07f  detailed route      -1.610    --        --      --          0    8 antenna nets, x1.12 SPEF
   14   1a0138b  sign-off            -0.640    -8.0      -0.388  --          0    SIGNOFF OPEN, 24 pass
   16   c75bf3e  detailed placement  -0.291    -2.2      --      --          --   99,909 cells, 10 threads
   16   c75bf3e  clock tree          -0.480    -12.8     0.049   --          --   first clone
   16   c75bf3e  global route        --        --        --      --          --   stopped in hold repair
   16   f15c602  global route        -0.311    -12.2     -0.765  0           --   inputs-only hold repair
   16   f15c602  detailed route      -1.231    --        -0.389  --          0    x1.12 SPEF, before ECO
   16   bbfad48  timing ECO          -3.378    -95.4     -0.312  --          0    2,292 hold buffers
   16   bbfad48  sign-off            -3.378    -92.2     -0.313  --          0    rtl, antenna pass
   17   7f30892  detailed placement  -0.291    -2.2      --      --          --   99,909 cells, 10 threads
   17   236b03e  clock tree          -0.480    -12.8     0.049   --          --   CTRL leaf left at 7 loads
   17   236b03e  global route        -0.308    -13.1     -0.715  0           --   SDC after the parasitics
   17   236b03e  detailed route      -1.433    --        -0.692  --          0    x1.12 SPEF, before ECO
   17   4b54022  timing ECO          -0.219    -1.6      -0.474  --          0    794 delay cells for hold
   17   4b54022  sign-off            -0.219    -1.6      -0.474  --          0    24 pass, antenna fails
   17   4b54022  ECO round 2, trial  -0.363    -2.4      -0.187  --          0    on run 17's ECO database
   18   --       clock tree, trial   -1.105    -76.8     0.050   --          --   buffer per macro channel
   18   --       clock tree, trial   -0.507    -21.1     0.049   --          --   buf_8 tree, buf_4 leaves
   18   1123e50  ECO round 1         -0.526    --        -0.334  --          0    x1.12 SPEF, as round 2 read it
   18   1123e50  ECO round 2         -0.602    -0.8      -0.070  --          0    finish report, 913 hold cells
   18   1123e50  sign-off            -0.602    -0.8      -0.070  --          0    24 pass, antenna row stale
   18   88772b1  ECO round 3, trial  -0.234    -0.3      -0.082  --          0    on run 18's ECO database
   18   506bb39  ECO round 4, trial  -0.012    -0.0      +0.043  --          0    on the round-3 trial, by hand
   19   4ad5bd2  ECO round 1         -0.645    --        -0.280  --          0    x1.12 SPEF, as round 2 read it
   19   4ad5bd2  ECO round 2         -0.368    --        -0.095  --          0    as round 3 read it
   19   4ad5bd2  ECO round 3         -0.415    -1.0      +0.006  --          0    finish report, 57.8%
   19   4ad5bd2  sign-off            -0.415    -1.0      met     --          0    base only, 25 pass, 2 rows stale
   20   5c2ebfe  ECO round 1         -0.645    --        -0.280  --          0    as round 2 read it
   20   5c2ebfe  ECO round 3         +0.005    --        +0.017  --          0    as round 4 read it
   20   5c2ebfe  ECO round 4         -0.372    -1.7      -0.228  --          --   ended without route; stopped
   21   cdb3d7e  ECO round 1         -0.175    --        -0.386  --          0    as round 2 read it
   21   cdb3d7e  ECO round 3         +0.018    --        -0.005  --          0    as round 4 read it
   21   cdb3d7e  ECO round 5         +0.019    0.0       +0.080  --          0    finish report, 57.8%
   21   5eb6081  sign-off            +0.019    0.0       +0.080  --          0    SIGNOFF PASS, 28 pass
   21   c4c5c9a  ECO revision        -0.073    -0.1      +0.080  --          0    stage on run 21's base, no drc
   22   3962a7d  synthesis           --        --        --      --          --   99,645 cells, 12,633 flops
   22   3962a7d  detailed placement  -0.120    -0.2      --      128 est.    --   RTL repairs, 10 threads
   22   3962a7d  clock tree          -0.300    -3.8      0.049   --          --   fast hold 0.049
   22   3962a7d  global route        -0.376    -14.1     -0.184  0           --   fast hold -0.296
   22   3962a7d  detailed route      --        --        --      --          0    6 antenna nets
   22   3962a7d  ECO round 1         +0.084    --        -0.032  --          0    as round 2 read it
   22   3962a7d  ECO round 2         +0.153    --        +0.075  --          0    as round 3 read it
   22   3962a7d  ECO round 4         +0.153    --        +0.080  --          0    as round 5 read it
   22   3962a7d  ECO round 5         +0.153    0.0       +0.080  --          0    finish report, 57.2%
   22   4a0232a  sign-off            +0.153    0.0       +0.080  --          0    SIGNOFF FAIL, 27 pass
   23   e8011fe  ECO round 1         +0.025    --        -0.022  --          0    as round 2 read it
   23   e8011fe  ECO round 2         +0.152    --        +0.075  --          0    as round 3 read it
   23   e8011fe  ECO round 5         +0.152    0.0       +0.080  --          0    finish report, 57.2%
   23   395db29  sign-off            +0.152    0.0       +0.080  --          0    SIGNOFF PASS, 28 pass
   23   a170866  ECO revision        -1.183    --        --      --          --   placement est.; not routed
   24   efa34e2  synthesis           --        --        --      --          --   99,661 cells, 12,635 flops
   24   efa34e2  detailed placement  -0.009    -0.009    --      366 est.    --   held-transfer repair, 10 threads
   24   efa34e2  clock tree          -0.234    -4.6      0.050   --          --   fast hold 0.050
   24   efa34e2  global route        --        --        --      15          --   stopped, GRT-0232
   24   f9b011c  global route        -0.319    -12.7     -1.049  15          --   14 threads from here
   24   f9b011c  detailed route      --        --        --      --          0    15 antenna nets
   24   f9b011c  ECO round 1         -0.478    --        -0.067  --          0    as round 2 read it
   24   f9b011c  ECO round 3         -0.158    --        +0.080  --          0    as round 4 read it
   24   f9b011c  ECO round 4         -0.152    --        +0.080  --          0    round 5 stopped, RSZ-0074
   24   c274c1c  last stage          -0.107    -0.1      +0.064  --          0    finish report
   24   e520986  last stage          +0.021    0.0       +0.064  --          0    finish report, 57.5%
   24   e520986  sign-off            --        --        --      --          --   stopped; port skew 0.5005
   24   f2afd75  last stage          +0.023    0.0       +0.080  --          0    finish report, 57.5%
   24   f2afd75  sign-off            +0.022    0.0       +0.080  --          0    SIGNOFF PASS, 28 pass
   25   b41b58a  global route        -0.676    -16.8     -0.584  0           --   run 24's clock tree, 10 threads
   25   b41b58a  detailed route      -1.248    --        -0.384  --          0    as round 1 read it
   25   b41b58a  ECO round 1         -0.323    --        --      --          --   as round 2 read it
   25   b41b58a  ECO round 3         -0.327    --        -0.058  --          --   as round 4 read it; run lost
   26   8fd4905  synthesis           --        --        --      --          --   99,661 cells, 12,635 flops
   26   8fd4905  detailed placement  -0.009    -0.009    --      366 est.    --   new machine, 14 threads
   26   8fd4905  clock tree          -0.234    -4.6      0.050   --          --   fast hold 0.050
   26   cff2b14  global route        -0.676    -16.8     -0.584  0           --   own overflow check passes
   26   cff2b14  detailed route      -1.248    --        -0.384  --          0    as round 1 read it
   26   cff2b14  ECO round 1         -0.323    --        -0.104  --          0    as round 2 read it
   26   cff2b14  ECO round 3         -0.327    --        -0.058  --          0    as round 4 read it
   26   cff2b14  ECO round 4         -0.317    --        +0.080  --          0    as the last stage read it
   26   cff2b14  last stage          +0.011    0.0       +0.080  --          0    finish report, 57.4%
   26   cff2b14  sign-off, partial   +0.011    --        +0.080  --          --   slack, clocks, electrical, antenna
   26   ea15368  sign-off            +0.011    0.0       +0.080  --          0    SIGNOFF PASS, 28 pass
   26   ea15368  ECO revision        -0.341    --        --      0           399  placement est.; stopped at 773
   27   42f0037  ECO revision        -5.492    -570.8    -0.089  0           0    whole design routed again
   27   42f0037  ECO sign-off        -6.760    --        -0.089  0           0    SIGNOFF FAIL, 24 pass
   28   d0e83dd  ECO round 4         -0.317    --        +0.080  --          0    as the last stage read it
   28   d0cacd3  last stage          +0.013    0.0       +0.080  0           0    sorter leaves split, 57.4%
   28   d0cacd3  sign-off            +0.013    0.0       +0.080  --          0    SIGNOFF PASS, 28 pass
   28   6575599  ECO revision        -5.266    --        -0.077  0           0    routed, no clock cell added
   28   a5dc51d  ECO repair rounds   -17.331   -2004.7   +0.074  --          0    rounds made setup worse
   29   2b5608a  last stage          +0.013    0.0       +0.080  0           0    run 28 rebuilt, same report
   29   927f564  ECO global route    -2.996    -206.7    -0.104  0           --   before its repair
   29   927f564  ECO global route    -1.786    -156.0    -0.104  0           --   after repair; stopped in DRT
   ===  =======  ==================  ========  ========  ======  ==========  ===  ====================
