==================
Trumpeter-TAE runs
==================

Every run that decided something is listed below, with a record of its
own where the table is not enough. Slack is taken with 5% OCV and 35 ps
of setup uncertainty. Placement runs use ideal clocks and estimated
wires, so hold is not judged before the clock tree.

=== ======= ======= ========== ======== ======== ========== ======== ======== =============== ============== ========= =======
Run Commit  Engines Stage      WNS (ps) TNS (ps) Hold (ps)  Overflow DRC      Cell area (um2) Insertion (ps) Skew (ps) IR drop
=== ======= ======= ========== ======== ======== ========== ======== ======== =============== ============== ========= =======
r01 2f1d042 8       synthesis  +366     0        not judged          not run  7,777
r02 2f1d042 8       placement  -1.5     -2.0     not judged 0.28%    not run  8,478
r03 5288461 6       placement  +1.7     0        not judged none     not run  7,228                                    0.79%
r04 976601c 6       clock tree see r04                               not run                  345.3          73.5
r05 976601c 6       route      see r05                      none     router 0
r06 bb36e40 6       GDS        -9.4     -61.8    -7.0       none     16       8,032           361.4          80.3      0.73%
r07 dace17d 6       GDS        +0.6     0        -3.8       none     16       8,047           360.3          78.8      0.73%
r08 82af6aa 6       GDS        +0.5     0        +4.0       none     16       8,047           360.2          78.7      0.73%
r09 a645c58 6       GDS        -8.7     -20.5    +2.7       none     0        8,034           361.5          80.0      0.73%
r10 46fe007 6       GDS        +19.5    0        +1.2       none     see r10                  329.1          65.7
r11 87310ea 6       GDS        +42.1    0        +4.4       none     0        7,973           336.9          73.7      0.73%
r12 dddb395 6       GDS        +42.1    0        +4.4       none     not run  7,973           336.9          73.7
r13 dddb395 6       route      see r13                      none     router 0                 313.9          61.6
r14 35673fd 6       GDS        +35.6    0        +5.9       none     not run                  315.9          64.6
r15 35673fd 6       ECO        see r15                               router 0
r16 d0faa25 6       GDS        +42.6    0        +6.3       none     0        7,932           315.6          63.8      0.73%
r16 d0faa25 6       ECO        +35.5    0        +6.9       none     0        7,931           324.1          67.0      0.73%
r17 3ce0b6f 6       route      see r17                      none     not run  7,928
r18 2bb0cba 6       route      see r18                      none     not run  7,652
r19 b6a3c51 6       final      +43.6    0        -0.3       none     router 0 7,523
r20 b6a3c51 6       final      +38.1    0        +5.2       none     router 0 7,540
r21 7dc1f41 6       GDS        +38.1    0        +4.9       none     see r21  7,553           319.0          68.2
r22 fc543b5 6       GDS        +38.1    0        +4.9       none     0        7,553                                    0.73%
r23 dd63ea0 6       GDS        +38.1    0        +4.9       none     0        7,553           319.0          68.2      0.73%
r23 dd63ea0 6       ECO        see r23                      none                              327.9          71.8
r24 6cd9ae0 6       GDS        +38.1    0        +4.9       none     0        7,553           319.0          68.2      0.73%
r24 6cd9ae0 6       ECO        +38.1    0        +5.4       none     0        7,552           327.9          71.8      0.73%
r25 14616fe 6       GDS        +38.1    0        +4.9       none     0        7,553           319.0          68.2      0.73%
r25 14616fe 6       ECO        +38.1    0        +5.4       none     0        7,552           327.9          71.8      0.73%
r26 3c1f4f3 6       ECO stop   see r26                      none     router 0
r27 ff83047 6       GDS        +39.6    0        -3.2       none     0        7,612           320.8          58.7      0.73%
r28 80fef86 6       GDS        +39.6    0        +5.7       none     0        7,613           320.8          58.7      0.73%
r28 80fef86 6       ECO        +37.5    0        +5.1       none     0        7,612           329.7          61.5      0.73%
r29 80fef86 6       GDS        +39.6    0        +5.7       none     0        7,613           320.8          58.7      0.73%
r30 df7a5c8 6       GDS        +39.6    0        +5.7       none     0        7,613           320.8          58.7      0.73%
r30 df7a5c8 6       ECO        +37.5    0        +5.1       none     0        7,612           329.7          61.5      0.73%
=== ======= ======= ========== ======== ======== ========== ======== ======== =============== ============== ========= =======

Slack is at SS for setup and at FF for hold. Insertion and skew are those
of ``clk`` at SS, from the project's clock tree report: with placement
parasitics in r04, extracted ones from r06 on. Runs r06 to r11 take the
frozen RTL of commit 3671201; the commit named is that of the stage
scripts. Runs r26 and later take the mended RTL of commit 3c1f4f3. From r11 on the skew leaves out the two registers that the
tree clocks early by design. The figures of r12 and r14 are the
project's single-corner timing on the extracted final database, and the
ECO rows are timed with the kit update's extraction rules. The setup and hold figures of r10 are the
flow's own, from its extracted routed database. DRC counts the markers that
sign-off judges. IR drop is the worst static drop of either rail, a
vectorless estimate in r03 and sign-off's at the workload's power from
r06 on.

The records are in this folder, one file for each run.
