.. ===========================================================================
.. lane_r06_full_flow.rst  Lane run 06, the fixed flow from synthesis
.. ===========================================================================

======================================
Lane run 06: fixed flow from synthesis
======================================

1. Run
======

Run 06 is ``make lane`` on the RTL as of 01:31 (``vrob_lane_entries.sv`` and
``vrob_lane_head.sv`` changed then), with every fix of runs 01 to 05: the
``scan_en`` multicycle path, gates sized by load and driving their
registers directly, trees only on clock roots and gates above 16 sinks, no
dummy loads and no default rule on tree roots, M3 and M5 derated by 10%,
supplies connected after placement, and ``vclk`` at the middle of the north
edge.

2. Results
==========

The placement gate and the early sign-off passed::

    CHECK PASS 3_place: constraints, macros and supplies
    PASS  sdc          20 of 20 items passed, 111 s
    SIGNOFF PARTIAL vrob_lane (not signed off): 5 passed

After the tree and its repair, setup slack was +37.7 ps and hold slack
+14.8 ps with placement parasitics. Hold repair took 4,514 buffers for 1,650
endpoints, most of them on scan-in pins, which is 4.7 points of
utilisation. No clock net drives both registers and
clock cells, and 130 nets are trunks. Global routing converged in three
extra iterations::

    M3              390823        258425           66.12%             0 /  0 /  0
    M5              288386        156614           54.31%             0 /  0 /  0
    Total          1373193        583321           42.48%             0 /  0 /  0

Repair at global route fixed 14 setup endpoints (worst -63 ps, at the entry
fault gates' enables) by sizing and Vt swap, and 212 hold endpoints, all on
scan-in pins, leaving setup slack at +11.2 ps. In the placement after
global route, all 9,106 scan flops and cells with four or more inputs have a
free site on each side, counted without exception for taps.

Detailed routing had 18,680 violations after its first pass (mostly M2
end-of-line keep-out), 6,345 after the second and 1,902 after the fifth,
then stalled (1,873, 1,845, 1,818, 1,815, 1,815), at 3 to 19 minutes a
pass on six threads. The ninth pass left these, on M4 to M6 only::

    Viol/Layer          M4     V4     M5     V5     M6
    CutSpcTbl            0    196      0     22      0
    EOL                  0      0    111      0      0
    Metal Spacing      178      0     95      0      0
    Rect Only          168      0      0      0      0
    Short                9     47     88      1      1
    eolKeepOut         231      0    665      0      3

The router's report after its fifth pass placed every one of them between
x = 45 and 50 um, along the west edge of the memory column, on the memory
pins' nets::

    violation type: Metal Spacing
        srcs: net:VDD net:g_port\[0\].u_status_ram.write_data\[16\]
        bbox = (45.6350, 54.3360) - (45.6780, 54.3600) on Layer M4

The memories stood at (45.63, 42.39) um, on the site and row grid but 6 nm
off the M4 and M5 tracks (42.39 is not a multiple of 0.048). The pins are
24 nm squares on the macro's own 48 nm grid, so every wire that reached a
pin overlapped it by 6 nm, which breaks the rectangle-only and spacing
rules, and the vias beside them broke the cut spacing.

3. Fix
======

``macros.tcl`` now keeps the memory origin on a grid common to the sites,
the rows and the M4 and M5 tracks (0.432 um across, 2.16 um up), found from
the technology by query, and steps the column by a multiple of that grid.
The memories move to (45.36, 41.04), (45.36, 77.76) and (45.36, 114.48) um.
The run was stopped in its tenth pass, and run 07 repeats it from the macro
placement.

4. Figures
==========

The table gives the run's figures by stage.

================  ========  ========  ==========  ========  =========
Stage             WNS ps    Hold ps   Overflow    DRC       Area um2
================  ========  ========  ==========  ========  =========
Floorplan         n/a       n/a       n/a         n/a       5,184
Placement         n/a       n/a       n/a         n/a       5,306
Clock tree        +37.7     +14.8     n/a         n/a       5,360
Global route      +11.2     0 viol.   0           n/a       5,706
Detailed route    n/a       n/a       n/a         1,815     n/a
================  ========  ========  ==========  ========  =========

The clock tree's area is from before its repair, and global route's after
it, so the hold buffers show in the last figure (57% of the core).
