.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

==========================================
Stilt-ACQ runs
==========================================

1 Run table
===========

The table lists every implementation run that decided something, at
``SWEEP_LANES`` = 2 unless noted. Setup is the worst slack in ``func`` at
the slow corner and hold at the fast corner, TNS is setup. Area is the
cell area of the level with its macros (the top's with the branches).
Timing before the clock tree uses ideal clocks, after it propagated
clocks; "sign-off" rows are ``signoff run`` with its own extraction.

=========== ===================== ========= ========= ========= ========== ===== ============ ==========================
level       stage                 WNS (ns)  TNS (ns)  hold (ns) overflow   DRC   area (um2)   record
=========== ===================== ========= ========= ========= ========== ===== ============ ==========================
acq_branch  synthesis, L = 4      --        --        --        --         --    --           first_synthesis.rst
            (eight squarers)                                                     28,213 cells
acq_branch  placement             0.000     0.000     -0.192    --         --    730,850      placement.rst
acq_branch  clock tree            -0.033    -0.058    +0.050    --         --    773,842      acq_branch_route.rst
acq_branch  global route          -1.127    -40.45    -0.077    0          --    --           acq_branch_route.rst
acq_branch  global route, repair  -0.324    -3.85     +0.100    0          --    --           acq_branch_route.rst
acq_branch  final                 +0.152    0         -0.020    --         0     776,279      acq_branch_route.rst
acq_branch  sign-off              +0.209    0         +0.011    --         0     776,279      SIGNOFF PASS
stilt_acq   trial global route    --        --        --        18,231     --    --           placement.rst
            (120 um spine)
stilt_acq   placement             0.000     0.000     -0.237    --         --    6,745,703    placement.rst
stilt_acq   clock tree            -0.832    -14.13    -0.141    --         --    6,835,134    stilt_acq_route.rst
stilt_acq   global route          --        --        --        937        --    --           stilt_acq_route.rst
            (5 iterations)
stilt_acq   global route, map     -0.110    --        +0.087    0          --    --           stilt_acq_route.rst
            paths in channels
stilt_acq   detailed route        --        --        --        --         0     --           stilt_acq_route.rst
            (scratch run)
stilt_acq   global route, make    -0.110    -0.210    +0.087    0          --    --           stilt_acq_signoff.rst
stilt_acq   final, make           --        --        --        --         0     --           stilt_acq_signoff.rst
stilt_acq   sign-off              -0.272    -0.669    -0.174    --         0     591,670      SIGNOFF OPEN
stilt_acq   ECO repair (own       -0.098    -0.098    +0.050    --         --    --           stilt_acq_signoff.rst
            extraction, OCV)
stilt_acq   ECO, every wire       -0.741    -1.017    -0.172    --         0     --           stilt_acq_signoff.rst
            routed again
stilt_acq   ECO, changed and      --        --        --        --         320k  --           stilt_acq_signoff.rst
            pin nets routed                                                      (stopped)
acq_branch  rebuild, both corners  +0.231    0         -0.501    --         --    731,661      runs.rst (this table)
            at placement, scaled
            RC, 0.2 ns margin
acq_branch  clock tree            +0.192    0         +0.091    --         --    772,657      runs.rst (this table)
acq_branch  global route, repair  -0.237    -1.613    +0.084    0          --    --           runs.rst (this table)
acq_branch  route, own scaled     +0.293    0         +0.012    --         0     --           runs.rst (this table)
            extraction
acq_branch  ECO in the route      +0.297    0         +0.051    --         0     776,649      runs.rst (this table)
            session (7 cells,
            6 nets)
stilt_acq   goal outline,         -1.187    --        --        stopped    --    --           stilt_acq_outline.rst
            street closed
stilt_acq   goal outline,         +0.260    --        -0.461    stopped    --    --           stilt_acq_outline.rst
            street at 40%
acq_branch  sign-off              +0.335    0         +0.076    --         0     396,724      SIGNOFF PASS
stilt_acq   placement, 240 um     -1.002    -1.002    -0.536    --         --    6,748,582    stilt_acq_signoff.rst
            spine
stilt_acq   clock tree            -1.048    -122.5    -0.120    --         --    6,852,104    stilt_acq_signoff.rst
stilt_acq   global route, repair  -0.491    -3.314    +0.029    0          --    --           stilt_acq_signoff.rst
stilt_acq   route, own scaled     -0.473    -1.783    -0.123    --         0     --           stilt_acq_signoff.rst
            extraction
stilt_acq   ECO in the route      -0.528    -1.993    -0.001    --         0     --           stilt_acq_signoff.rst
            session (124 cells)
stilt_acq   sign-off              -0.310    -0.538    +0.059    --         0     601,784      SIGNOFF FAIL (antenna),
                                                                                                then OPEN with the
                                                                                                antenna listed
stilt_acq   ECO with estimates    -0.053    -0.053    -0.101    --         0     --           stilt_acq_signoff.rst
            (scratch)
acq_branch  rebuild at b9b470c,   +0.335    0         +0.076    --         0     396,724      SIGNOFF PASS (same
            sign-off                                                                            layout)
stilt_acq   clock tree, clock     -0.190    -0.370    -0.086    --         --    6,833,503    stilt_acq_signoff.rst
            wire fitted, b9b470c
stilt_acq   global route, repair  -0.469    -2.054    -0.085    0          --    --           stilt_acq_signoff.rst
stilt_acq   route, own scaled     -0.125    -0.125    -0.304    --         0     --           stilt_acq_signoff.rst
            extraction
stilt_acq   ECO repair, scratch   +0.110    0         +0.050    --         --    --           stilt_acq_signoff.rst
            (no reroute)
stilt_acq   ECO in the route      +0.109    0         -0.003    --         0     --           release_1.0.rst
            session (149 cells,
            158 nets), b9b470c
stilt_acq   sign-off, release     +0.262    0         +0.024    --         0     577,993      SIGNOFF FAIL (stale
            run of b9b470c                                                                      pending rows, record)
stilt_acq   sign-off, release     +0.262    0         +0.024    --         0     577,993      SIGNOFF OPEN (clocks,
            run of 6b9034b                                                                      electrical, goals)
acq_branch  sign-off, release     +0.335    0         +0.076    --         0     396,724      SIGNOFF PASS
            run of 6b9034b
stilt_acq   goal outline,         -0.540    -18.71    +0.065    5,620      --    6,815,914    stilt_acq_outline.rst
            attempt 3, clock                                    best,
            tree and global                                     stopped
            route
stilt_acq   clock tree, trunk     -0.190    -0.372    +0.012    --         --    6,834,779    stilt_acq_signoff.rst
            sinks buffered,
            cdef9f6
stilt_acq   global route, repair  -0.052    -0.052    -0.044    0          --    --           stilt_acq_signoff.rst
stilt_acq   route, own scaled     -0.128    -0.128    -0.118    --         0     --           stilt_acq_signoff.rst
            extraction
stilt_acq   ECO, hold margin      -0.079    -0.079    +0.025    --         0     --           stilt_acq_signoff.rst
            0.10 ns (405 cells),
            cdef9f6
stilt_acq   sign-off of cdef9f6   +0.074    0         +0.060    --         --    --           stilt_acq_signoff.rst
            (stopped before DRC)                                                                (capacitance at a map
                                                                                                macro's A_DOUT)
stilt_acq   ECO, near-limit nets  -0.061    -0.061    +0.024    --         0     --           stilt_acq_signoff.rst
            buffered (412
            cells), 41543d3
stilt_acq   sign-off of 41543d3   +0.091    0         +0.059    --         0     581,874      SIGNOFF FAIL
                                                                                                (electrical: A_REN
                                                                                                slew)
stilt_acq   electrical round      -0.063    -0.063    +0.023    --         0     --           stilt_acq_signoff.rst
            after the reroute
            (scratch, 4 cells)
stilt_acq   ECO and electrical    -0.061    -0.061    +0.024    --         0     --           release_1.1.rst
            round, release run
            of 435aeb1
stilt_acq   sign-off, release     +0.091    0         +0.059    --         0     581,903      SIGNOFF OPEN (goals)
            run of 435aeb1
acq_branch  sign-off, release     +0.335    0         +0.076    --         0     396,724      SIGNOFF PASS
            run of 435aeb1
stilt_acq   ECO hold-cell bypass  +0.036    0         +0.024    --         --    --           stilt_acq_signoff.rst
            on release 1.1's
            eco.odb (scratch, no
            reroute)
acq_branch  SRAM input diodes     +0.246    0         +0.053    --         0     --           acq_branch_route.rst
            (74), ECO, a29ca1b
acq_branch  sign-off of a29ca1b   +0.285    0         +0.082    --         0     397,020      SIGNOFF PASS
stilt_acq   route stage with the  +0.122    0         +0.056    --         0     --           stilt_acq_signoff.rst
            bypass, first run                                                                   (stopped: STA-1650 on
                                                                                                the read after the
                                                                                                removal)
stilt_acq   route stage without   -0.010    -0.010    -0.329    --         --    --           stilt_acq_signoff.rst
            the read after the                                                                  (stopped: EST-0104)
            removal
stilt_acq   ECO with the bypass   +0.122    0         +0.056    --         0     --           stilt_acq_signoff.rst
            (2 cells removed),
            a29ca1b
stilt_acq   sign-off of a29ca1b   +0.229    0         +0.085    --         0     587,027      SIGNOFF OPEN (goals)
stilt_acq   ECO with the bypass,  +0.122    0         +0.056    --         0     --           release_1.2.rst
            release run of
            a29ca1b
stilt_acq   sign-off, release     +0.229    0         +0.085    --         0     587,027      SIGNOFF OPEN (goals)
            run of a29ca1b
acq_branch  sign-off, release     +0.285    0         +0.082    --         0     397,020      SIGNOFF PASS
            run of a29ca1b
stilt_acq   goal, map column 1    -1.172    -1.429    +0.034    1,613      --    --           stilt_acq_map_column.rst
            (g), tree and global                                best,
            route, split gates                                  stopped
stilt_acq   goal, map column 1    -0.500    -0.500    -0.166    10,536     --    --           stilt_acq_map_column.rst
            (g2, released RTL),                                 best,
            tree and global route                               stopped
stilt_acq   goal, AXI under       -1.089    -1.498    +0.055    7,433      --    --           stilt_acq_map_column.rst
            u_branch3, tree and                                 best,
            global route                                        stopped
stilt_acq   goal, pair A alone    +0.285    0         --        4,836 and  --    --           stilt_acq_map_column.rst
            south, global route                                 10,148
            of the placed
            database
stilt_acq   routed outline, split -0.152    -0.152    +0.034    --         --    --           stilt_acq_map_column.rst
            gates, ECO and                                                                    (port skew 0.721 ns)
            sign-off, development
acq_branch  stacked 1 (power      -0.257    -0.257    +0.082    7,656      --    --           stilt_acq_stacked.rst
            stores face to face),                               (5 iter.),
            clock tree and global                               stopped
            route, e101e17
stilt_acq   stacked 1, clock tree +0.129    0         +0.042    5,648      --    --           stilt_acq_stacked.rst
            and global route                                    best,
            (placed strip)                                      stopped
acq_branch  stacked 2 (power      -0.027    -0.027    +0.093    --         --    --           stilt_acq_stacked.rst
            stores end to end),
            clock tree
acq_branch  global route, repair  -0.703    -8.225    +0.087    0          --    --           stilt_acq_stacked.rst
acq_branch  ECO in the route      +0.022    0         +0.052    --         0     --           stilt_acq_stacked.rst
            session
acq_branch  sign-off, development +0.347    0         +0.075    --         0     401,530      SIGNOFF FAIL (record
            build                                                                               of release 1.2)
stilt_acq   stacked 2, clock tree -0.347    -0.347    +0.061    1,849      --    --           stilt_acq_stacked.rst
            and global route                                    best,
            (placed strip)                                      stopped
stilt_acq   stacked 3 (gap        -0.205    -0.428    +0.083    2,552      --    --           stilt_acq_stacked.rst
            closed), clock tree                                 best,
            and global route                                    stopped
stilt_acq   stacked 3, band       +0.103    0         +0.025    0          --    --           stilt_acq_stacked.rst
            derated less, global
            route, repair
stilt_acq   stacked 3 on the      +0.049    0         +0.032    0          --    --           stilt_acq_stacked.rst
            routed strip, global
            route and repair,
            09e656a
acq_branch  stacked, clean-clone   +0.347    0         +0.075    --         0     401,529      SIGNOFF FAIL (record),
            run of 09e656a                                                                      SIGNOFF PASS with
                                                                                                --record
stilt_acq   stacked, clean-clone   -0.885    -60.72    +0.058    0          0     --           stilt_acq_stacked.rst
            run of 09e656a, ECO
stilt_acq   sign-off timing of    -0.761    -21.71    --        --         --    --           SIGNOFF FAIL (slack,
            09e656a (--only                                                                     clocks: port skew
            slack, clocks,                                                                      0.960 ns)
            electrical)
stilt_acq   west column tree,     -0.531    -6.864    +0.088    --         --    --           stilt_acq_stacked.rst
            clock tree, b13b319
stilt_acq   global route, repair  -0.043    -0.043    +0.052    0          --    --           stilt_acq_stacked.rst
stilt_acq   clock on Metal4 to    -0.072    -0.072    +0.017    0          --    --           stilt_acq_stacked.rst
            TopMetal1, global
            route and repair,
            d997075
stilt_acq   route, d997075        -0.155    -0.236    -0.192    --         2     --           stilt_acq_stacked.rst
stilt_acq   ECO, legalized,       -0.415    -10.04    +0.100    --         2     --           route stage failed on 2
            before its reroute                                                                shorts
stilt_acq   sign-off timing of    +0.109    0         +0.109    --         --    --           SIGNOFF FAIL (electrical:
            the d997075 ECO                                                                   2 capacitance misses)
            database (--only
            slack, clocks,
            electrical)
stilt_acq   TopMetal1 reserve     -0.954    -71.13    -0.002    0          --    --           stilt_acq_stacked.rst,
            over the map column,                                                              stopped
            global route
acq_branch  stacked, clean-clone  +0.347    0         +0.075    --         0     401,529      SIGNOFF FAIL (record),
            run of d997075                                                                    SIGNOFF PASS with --record
stilt_acq   Metal5 straps over    -0.072    -0.072    +0.050    0          32    --           stilt_acq_stacked.rst
            the map macros at 48                                                              (32 after 29 iterations
            um, global route and                                                              of the first pass),
            repair; first route                                                               stopped with its session
            pass
stilt_acq   TopMetal1 strap       +0.239    0         +0.058    0          --    --           stilt_acq_stacked.rst
            obstructions over the
            map column, global
            route and repair,
            3cf2e00
stilt_acq   route, 3cf2e00        -0.075    -0.106    -0.121    --         0     --           stilt_acq_stacked.rst
stilt_acq   ECO after its late    -0.109    -0.228    +0.074    --         0     --           stilt_acq_stacked.rst
            electrical round,
            3cf2e00
stilt_acq   sign-off, development +0.027    0         +0.106    --         0     564,050      SIGNOFF FAIL (goals: the
            build of 3cf2e00                                                                  die-area row of
                                                                                              signoff/pending, which
                                                                                              the run read before it
                                                                                              was removed); every
                                                                                              other check passed
acq_branch  sign-off, development +0.347    0         +0.075    --         0     401,530      SIGNOFF PASS, --record
            build of d997075
            (unchanged in
            3cf2e00)
stilt_acq   ECO with routed setup +0.040    0         +0.074    --         0     --           stilt_acq_stacked.rst
            sizing, 269c87c
stilt_acq   sign-off, development +0.220    0         +0.106    --         0     564,075      SIGNOFF PASS, --record
            build of 269c87c
acq_branch  sign-off, release     +0.347    0         +0.075    --         0     401,529      SIGNOFF PASS
            run of dfa2c1f
stilt_acq   ECO, release run of   +0.040    0         +0.074    --         0     --           release_2.0.rst
            dfa2c1f
stilt_acq   sign-off, release     +0.220    0         +0.106    --         0     564,075      SIGNOFF PASS
            run of dfa2c1f
acq_branch  sign-off, release     +0.347    0         +0.075    --         0     401,529      SIGNOFF FAIL
            2.1 bench                                                                           (mutants, control 13
                                                                                                of 20), then listed
stilt_acq   clock tree, seed      -0.878    -163.1    +0.063    --         --    --           release_2.1.rst
            selected by the
            decision
stilt_acq   global route          -1.454    -307.3    +0.035    --         --    --           release_2.1.rst
                                                                                                (stopped)
stilt_acq   clock tree, 2a184ef   -0.817    -6.989    +0.085    --         --    --           release_2.1.rst
                                                                                                (stopped)
stilt_acq   clock tree, ba0da08   -0.051    -0.051    +0.066    --         --    --           release_2.1.rst
stilt_acq   global route, repair  +0.015    0         +0.032    0 (48      --    --           release_2.1.rst
                                                                iter.)
stilt_acq   route, ba0da08        -0.729    -9.756    -0.124    --         0     --           release_2.1.rst
stilt_acq   ECO, legalized (623   -0.426    -2.130    +0.100    --         --    --           release_2.1.rst
            cells, up to 1,106
            um moved)
stilt_acq   placement, outer row  +0.101    0         -0.542    12 (3      --    --           release_2.1.rst
            channels blocked,                                   iter.)
            2d54ff4
stilt_acq   clock tree, 2d54ff4   -0.353    -1.707    +0.083    --         --    --           release_2.1.rst
stilt_acq   global route, repair, +0.241    0         +0.094    0 (6       --    --           release_2.1.rst
            2d54ff4                                             iter.)
stilt_acq   route, 2d54ff4        -0.425    -3.016    -0.372    --         0     --           release_2.1.rst
stilt_acq   ECO after its late    -0.015    -0.015    +0.076    --         0     --           release_2.1.rst
            round, 2d54ff4
stilt_acq   sign-off, 43b4819     +0.030    0         +0.103    --         0     595,820      SIGNOFF PASS, --record
            with the channel
            straps of 603f808
acq_branch  sign-off, release     +0.347    0         +0.075    --         0     401,529      SIGNOFF PASS with the
            2.1 bench, row                                                                      control row removed
            removed                                                                             (14 of 20)
stilt_acq   ECO, late round with  +0.090    0         +0.076    --         0     --           release_2.1.rst
            fixed-size drivers
            buffered, 7ec5271
acq_branch  sign-off, release     +0.347    0         +0.075    --         0     401,529      SIGNOFF OPEN (mutants,
            run of 6b134c3                                                                      control 13 of 20, tool
                                                                                                row)
stilt_acq   ECO, release run of   +0.090    0         +0.076    --         0     --           release_2.1.rst
            6b134c3
stilt_acq   sign-off, release     +0.200    0         +0.104    --         0     595,831      SIGNOFF OPEN (levels);
            run of 6b134c3                                                                      again with --record
acq_branch  global route, repair,  -0.709    -8.558    +0.021    0          --    --           release_2.2.rst
            diodes of 3cbbcfc
acq_branch  ECO, 3cbbcfc          +0.088    0         +0.004    --         0     --           release_2.2.rst
acq_branch  sign-off, 3cbbcfc     +0.386    0         +0.009    --         0     405,497      SIGNOFF PASS (control
                                                                                                14 of 20)
stilt_acq   global route, repair, -0.221    -1.005    -0.015    0 (5       --    --           release_2.2.rst
            diodes of 3cbbcfc                                   iter.)
stilt_acq   route, 3cbbcfc        -0.572    -0.980    -0.333    --         0     --           release_2.2.rst
stilt_acq   ECO after its late    +0.093    0         -0.049    --         0     --           release_2.2.rst
            round, 3cbbcfc
stilt_acq   sign-off, 3cbbcfc     +0.263    0         -0.008    --         0     --           slack failed (hold)
stilt_acq   ECO after its late    +0.093    0         +0.040    --         0     --           release_2.2.rst
            round with hold
            repair, 6029436
stilt_acq   sign-off, 6029436     +0.264    0         +0.076    --         0     603,056      SIGNOFF PASS (second run)
=========== ===================== ========= ========= ========= ========== ===== ============ ==========================

Rows marked "this table" are the flow's own figures from the stage
reports (reports/flow_slack_STAGE.txt): setup in ``func`` and hold with
the test inputs free, both corners loaded, on the kit's RC scaled by 1.12
and 0.88 (placement and global route) or on the nominal extraction scaled
alike (route, ECO), with 5% OCV.

The sign-off figures of both levels are recorded in runs/signoff.csv by
``signoff run signoff/NAME.toml --record``. The top's sign-off area
(587,027 um2 in release 1.2) is the area of its own standard cells alone.
The four map macros (600,410 um2) and the branches are not in it.

2 Pictures
==========

stilt_acq_release_2.2_route.png is the top's layout in release 2.2, drawn
by flow/route_picture.py from the GDS of the development build of commit
6029436 (release_2.2.rst).
stilt_acq_release_2.1_route.png is the top's layout in release 2.1, drawn
by flow/route_picture.py from the GDS of the release run of commit
6b134c3.
stilt_acq_release_2.0_route.png is the top's layout in release 2.0,
drawn by flow/route_picture.py from the GDS of the release run of commit
dfa2c1f. The earlier layout pictures are acq_branch_place.png,
acq_branch_route.png, stilt_acq_place.png and stilt_acq_route.png, the
last of the top's two-row layout in release 1.2, drawn by
flow/route_picture.py from the GDS of the release run of commit a29ca1b.

stilt_acq_goal_congestion.png shows the global-route overflow of the
third attempt at the outline goal over its placed cells
(stilt_acq_outline.rst).
stilt_acq_stacked_route.png and acq_branch_strip_route.png show the
stacked outline's routed top and strip of the clean-clone run of commit
09e656a (stilt_acq_stacked.rst, section 5), drawn by flow/route_picture.py
from that run's GDS. That top does not sign off; release 2.0's strip
gives the same sign-off figures as that strip.
stilt_acq_map_column_congestion.png, drawn by flow/congestion_picture.py,
shows the overflow of a three-iteration global route of the placed
database of the rearranged map column (variant g in
stilt_acq_map_column.rst).
