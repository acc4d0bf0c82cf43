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
=== ======= ======= ========== ======== ======== ========== ======== ======== =============== ============== ========= =======

Slack is at SS for setup and at FF for hold. Insertion and skew are those
of ``clk`` at SS, from the project's clock tree report: with placement
parasitics in r04, extracted ones from r06 on. Runs r06 to r11 take the
frozen RTL of commit 3671201; the commit named is that of the stage
scripts. From r11 on the skew leaves out the two registers that the
tree clocks early by design. The setup and hold figures of r10 are the
flow's own, from its extracted routed database. DRC counts the markers that
sign-off judges. IR drop is the worst static drop of either rail, a
vectorless estimate in r03 and sign-off's at the workload's power from
r06 on.

The records are in this folder, one file for each run.
