.. ==========================================================================
.. runs.rst  Table of layout and synthesis runs
.. ==========================================================================

===========
Run Table
===========

Each row is one run on 2026-12-25 (UTC), on 2026-12-26 from the row at
00:33 on, on 2026-12-27 from the row at 00:07 of the cone ECO on, or on
2026-12-28 from the row at 00:00 of the interface repairs on, at the
slow corner (SS, 0.63 V,
100 C) with 36 ps of setup uncertainty and 5% derates. Slacks before the
clock tree are with ideal clocks. "Func" slack holds ``scan_en`` and
``scan_mode`` at 0, as the functional mode of the sign-off does. Overflow is
the global router's count of overflowing edges. The records beside this table
give the cause and the fix of each run that decided something. Sign-off
hold of the top is its shift-mode figure, the worst.

======= =========== ========= ========= ========= ========= ======== ===== ======== ===================================
Time    Level       Stage     WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC   Cells    Record
======= =========== ========= ========= ========= ========= ======== ===== ======== ===================================
18:52   replay_lane synthesis met       0         n/a       n/a      n/a   13,798   first synthesis, depth 12
19:17   replay_lane synthesis met       0         n/a       n/a      n/a   14,564   first synthesis, depth 16
19:08   replay_top  synthesis met       0         n/a       n/a      n/a   32,350   first synthesis, lanes black boxes
19:02   replay_lane placement +67.5     0         -9.3      30       n/a   16,300   2026-12-25-first-placement
19:18   replay_top  placement -222.1    -10.6     -5.7      163      n/a   43,489   2026-12-25-first-placement
19:45   replay_top  placement -41.1     -0.12     +0.1      256      n/a   43,609   time bus split, port-time copies, two setup repairs
20:02   replay_top  placement -68.4     -0.58     -0.1      136      n/a   42,947   same RTL, new lane views
20:59   replay_lane final     +62.5     0         +8.9      0        0     19,820   2026-12-25-lane-route
21:32   replay_lane sign-off  +70.8     0         +9.4 (FF) 0        0     19,820   2026-12-25-lane-route, SIGNOFF PASS
21:41   replay_top  placement -47.9     -0.21     0.0       n/a      n/a   42,611   synthesis aimed 5% short
22:23   replay_top  final     -194.5    -0.46     +8.8      0        0     76,053   2026-12-25-top-route
22:27   replay_top  sign-off  -214.1    n/a       -327      0        0     76,053   2026-12-25-top-route, SIGNOFF FAIL
22:53   replay_top  sign-off  -25.1     n/a       -327      0        0     76,053   fabric chain on fab_clk, --only
00:33   replay_top  glob. rt. -78.5     -0.42     +1.4      0        n/a   62,088   2026-12-26-top-closure
00:36   replay_top  final     -104.4    -0.47     +2.6      0        0     62,088   2026-12-26-top-closure
00:40   replay_top  sign-off  -26.8     n/a       -72.5     0        0     62,088   same top, new lane views, --only
00:37   replay_lane final     +60.7     0         +9.8      0        0     20,163   lane scan budget 900 ps
00:41   replay_lane sign-off  +83.0     0         +10.7 FF  0        0     20,163   2026-12-26-top-closure, SIGNOFF PASS
00:56   replay_top  final     +7.8      0         +7.3      0        0     60,797   2026-12-26-top-closure
00:58   replay_top  sign-off  met       n/a       met       0        0     60,797   --only, slack passes
01:39   replay_top  sign-off  +7.2      n/a       +7.1      0        0     60,797   2026-12-26-clean-signoff, FAIL
03:05   replay_top  final     +13.3     0         +2.3      0        0     64,149   2026-12-26-clean-signoff
03:05   replay_top  sign-off  met       n/a       -2.6      0        0     64,149   2026-12-26-clean-signoff, stopped
03:36   replay_lane sign-off  +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-clean-signoff, PASS
03:57   replay_top  final     +13.3     0         +2.3      0        0     64,164   2026-12-26-clean-signoff, ECO
03:57   replay_top  sign-off  +40.6     n/a       +7.0 FF   0        0     64,164   2026-12-26-clean-signoff, OPEN
05:31   replay_top  final     +2.1      0         +12.0     0        0     60,046   2026-12-26-second-closure, egress column
05:38   replay_top  sign-off  +4.6      n/a       +11.4 FF  0        0     60,046   2026-12-26-second-closure, FAIL slew
06:20   replay_top  final     +26.4     0         +11.7     0        0     55,537   2026-12-26-second-closure, via resistance
06:51   replay_lane sign-off  +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-release, PASS
07:00   replay_top  sign-off  +53.9     n/a       +7.4 FF   0        0     55,537   2026-12-26-release, FAIL ir
07:50   replay_lane release   +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-release, PASS
08:06   replay_top  sign-off  +53.9     n/a       +7.4 FF   0        0     55,537   2026-12-26-release, 50 ps routed margin, --only
08:16   replay_top  release   +53.9     n/a       +7.4 FF   0        0     55,537   2026-12-26-release, FAIL ir (tool rows)
09:38   replay_top  sign-off  n/a       n/a       n/a       0        0     55,537   2026-12-26-third-closure, power, ir
09:57   replay_lane sign-off  +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-third-closure, PASS
10:11   replay_top  final     +35.1     0         +12.0     0        0     55,537   2026-12-26-third-closure, 50 ps margin
10:11   replay_top  sign-off  +53.9     n/a       +7.4 FF   0        0     55,537   2026-12-26-third-closure, OPEN ir
11:25   replay_lane release   +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-third-closure, PASS
11:40   replay_top  release   +53.9     n/a       +7.4 FF   0        0     55,537   2026-12-26-third-closure, FAIL ir (tool rows)
13:38   replay_lane sign-off  +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-power-boundary, 117 sites, FAIL ir
13:49   replay_top  sign-off  n/a       n/a       n/a       0        0     55,537   2026-12-26-power-boundary, --only ir, PASS
14:04   replay_lane sign-off  n/a       n/a       n/a       0        0     20,163   2026-12-26-power-boundary, 234 sites, --only ir
14:17   replay_lane sign-off  +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-power-boundary, PASS
14:39   replay_top  final     +28.9     0         +11.9     n/a      0     57,824   release 1.2 top, start of the LEAD ECO
14:46   replay_top  final     +28.9     0         +11.9     0        0     57,824   2026-12-26-power-boundary, M7 at 5.4 um
14:47   replay_top  sign-off  +41.1     n/a       +1.4 FF   0        0     57,824   2026-12-26-power-boundary, PASS
15:27   replay_top  eco patch -914.4    -17.22    +11.7     n/a      0     58,288   2026-12-26-lead-eco
15:28   replay_top  eco final -537.6    -5.74     +11.7     n/a      0     58,391   2026-12-26-lead-eco
16:00   replay_lane release   +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-power-boundary, PASS
16:12   replay_top  release   +41.1     n/a       +1.4 FF   0        0     57,824   2026-12-26-power-boundary, PASS
16:32   replay_top  eco final -601.6    -7.46     +11.9     n/a      0     58,892   2026-12-26-lead-eco, third compare form
17:24   replay_top  eco s-off -506.5    n/a       +0.9 FF   0        0     58,391   2026-12-26-lead-eco, OPEN slack, FAIL record
19:41   replay_top  eco final -562.0    -4.67     +11.6     n/a      0     58,663   2026-12-26-lead-eco, bounds form
19:52   replay_top  eco final -537.6    -5.74     +11.7     n/a      0     58,391   2026-12-26-lead-eco, released form rebuilt
19:55   replay_top  eco s-off -506.5    n/a       +0.9 FF   0        0     58,391   2026-12-26-lead-eco, --record, OPEN slack
21:03   replay_top  final     +43.2     0         +12.0     2        0     56,549   2026-12-26-lead-eco, new layout of patched RTL
21:04   replay_top  sign-off  +62.7     n/a       +7.9      n/a      n/a   56,549   2026-12-26-lead-eco, same, --only slack
21:26   replay_top  eco final -557.3    -5.08     +10.7     n/a      n/a   58,583   2026-12-26-lead-eco, release 1.2 comparison kept
21:38   replay_top  eco final -521.7    -5.34     +11.7     n/a      0     59,391   2026-12-26-lead-eco, same, high bits as equality
21:59   replay_top  eco final -721.5    -6.77     +11.5     n/a      0     59,511   2026-12-26-lead-eco, next state kept whole
22:57   replay_top  eco final -26.7     -0.07     +11.8     n/a      n/a   59,067   2026-12-26-cone-eco, first cone run, no guards
23:13   replay_top  eco final -62.6     -0.40     +3.7      n/a      n/a   58,708   2026-12-26-cone-eco, held cells keep drivers
23:29   replay_top  eco final -48.6     -0.14     +3.8      n/a      n/a   58,880   2026-12-26-cone-eco, patch reuses cone nets only
23:34   replay_top  eco final -3.9      -0.01     +4.4      n/a      n/a   58,859   2026-12-26-cone-eco, 20 ps margin, 40 um (loop)
23:42   replay_top  eco s-off +7.9      n/a       +1.9 FF   n/a      n/a   58,859   2026-12-26-cone-eco, same, --only slack, void
23:51   replay_top  eco final -24.5     -0.07     +3.6      n/a      n/a   58,839   2026-12-26-cone-eco, loop mended
00:00   replay_top  eco final -23.3     -0.08     +3.4      n/a      n/a   59,325   2026-12-26-cone-eco, late gates cloned
00:07   replay_top  eco s-off -5.9      n/a       +1.2 FF   n/a      n/a   59,325   2026-12-26-cone-eco, same, --only slack
00:12   replay_top  eco final -0.3      -0.00     +4.6      n/a      0     59,138   2026-12-26-cone-eco, 60 um
00:19   replay_top  eco s-off +5.6      n/a       +1.6 FF   n/a      n/a   59,138   2026-12-26-cone-eco, --only slack,frozen, PASS
00:49   replay_lane sign-off  +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-cone-eco, clean run of release 1.3, PASS
01:36   replay_top  sign-off  +41.1     n/a       +1.4 FF   0        0     57,824   2026-12-26-cone-eco, clean run, base top, PASS
02:37   replay_top  eco s-off +5.6      n/a       +1.6 FF   0        0     59,138   2026-12-26-cone-eco, clean run, FAIL electrical
02:44   replay_top  eco final -9.9      -0.03     +3.5      n/a      n/a   58,892   2026-12-26-cone-eco, split buffers at the loads
02:51   replay_top  eco s-off +1.8      n/a       +1.1 FF   n/a      n/a   58,892   2026-12-26-cone-eco, same, --only, FAIL electrical
02:57   replay_top  eco final +4.7      0         +4.1      n/a      0     58,888   2026-12-26-cone-eco, split buffers at the driver
03:04   replay_top  eco s-off +19.4     n/a       +1.3 FF   n/a      n/a   58,888   2026-12-26-cone-eco, same, --only electrical,slack,frozen
03:46   replay_top  eco s-off +19.4     n/a       +1.3 FF   0        0     58,888   2026-12-26-cone-eco, whole, --record, PASS
04:34   replay_top  eco rel.  +19.4     n/a       +1.3 FF   0        0     58,888   2026-12-26-cone-eco, ECO alone, --release, PASS
04:59   replay_lane release   +83.0     n/a       +10.7 FF  0        0     20,163   2026-12-26-cone-eco, release 1.3, PASS
05:43   replay_top  release   +41.1     n/a       +1.4 FF   0        0     57,824   2026-12-26-cone-eco, release 1.3, base, PASS
06:30   replay_top  eco rel.  +19.4     n/a       +1.3 FF   0        0     58,888   2026-12-26-cone-eco, release 1.3, PASS
07:55   replay_lane cts       +55.7     0         +10.2     n/a      n/a   20,424   2026-12-27-clock-gating, trial, gates at the pins
07:58   replay_lane final     +60.9     0         +12.4     0        0     20,975   2026-12-27-clock-gating, trial
08:04   replay_lane sign-off  +65.8     n/a       +11.2 FF  n/a      n/a   20,975   2026-12-27-clock-gating, trial, --only, PASS
08:05   replay_top  final     +41.0     0         +11.3     0        0     60,838   2026-12-27-clock-gating, trial, new layout of folded RTL
08:16   replay_lane sign-off  n/a       n/a       n/a       n/a      n/a   20,975   2026-12-27-clock-gating, trial, power 26.86 mW
08:23   replay_top  sign-off  +43.9     n/a       +8.6 FF   n/a      n/a   60,838   2026-12-27-clock-gating, trial, --only, PASS
08:29   replay_lane sign-off  +65.8     n/a       +11.2 FF  0        0     20,975   2026-12-27-clock-gating, clean run, PASS
09:20   replay_top  sign-off  +43.9     n/a       +8.6 FF   0        0     60,838   2026-12-27-clock-gating, clean run, PASS
09:44   replay_lane release   +65.8     n/a       +11.2 FF  0        0     20,975   2026-12-27-clock-gating, release 1.4, PASS
10:27   replay_top  release   +43.9     n/a       +8.6 FF   0        0     60,838   2026-12-27-clock-gating, release 1.4, PASS
11:53   replay_lane placement +98.1     0         -3.1      n/a      n/a   17,366   2026-12-27-spare-cells, trial, 19 clusters, eight threads
11:59   replay_lane logic     n/a       n/a       n/a       n/a      n/a   17,366   2026-12-27-spare-cells, trial, placed, --only logic, PASS
12:02   replay_lane final     +66.9     0         +11.2     0        0     21,330   2026-12-27-spare-cells, trial
12:19   replay_lane sign-off  +67.1     n/a       +10.1 FF  0        0     21,330   2026-12-27-spare-cells, trial, PASS
12:13   replay_top  placement +113.6    0         +4.1      32       n/a   46,987   2026-12-27-spare-cells, trial, 38 clusters over the strip
12:17   replay_top  grt       +0.4      0         -33.9     n/a      n/a   60,969   2026-12-27-spare-cells, trial, stopped
12:25   replay_top  grt       -19.6     -0.06     -84.4     2        n/a   57,505   2026-12-27-spare-cells, 24 clusters, stopped
12:40   replay_top  grt       +16.3     0         -21.7     n/a      n/a   56,975   2026-12-27-spare-cells, lane delay to 4, stopped
12:51   replay_top  final     -4.3      -0.004    +12.0     0        0     57,738   2026-12-27-spare-cells, lane delay to 6
13:03   replay_top  final     +45.9     0         +12.0     0        0     57,249   2026-12-27-spare-cells, spare flops on leaf nets
13:06   replay_top  final     +49.7     0         +10.3     0        0     61,507   2026-12-27-spare-cells, 38 clusters, not taken
14:00   replay_top  sign-off  +27.2     n/a       +9.9 FF   0        0     57,249   2026-12-27-spare-cells, trial, all but record
13:51   replay_lane sign-off  +67.1     n/a       +10.1 FF  0        0     21,330   2026-12-27-spare-cells, clean run, PASS
14:39   replay_top  sign-off  +27.2     n/a       +9.9 FF   0        0     57,249   2026-12-27-spare-cells, clean run, PASS
15:04   replay_lane release   +67.1     n/a       +10.1 FF  0        0     21,330   2026-12-27-spare-cells, release 1.5, PASS
15:48   replay_top  release   +27.2     n/a       +9.9 FF   0        0     57,249   2026-12-27-spare-cells, release 1.5, PASS
23:11   replay_lane final     +56.3     0         +6.3      0        0     21,234   2026-12-28-interface-repairs, trial
23:14   replay_top  synthesis -3.5      -0.009    n/a       n/a      n/a   36,367   2026-12-28-interface-repairs, slack against the 5% short target
23:17   replay_top  final     +4.4      0         +12.0     0        0     59,093   2026-12-28-interface-repairs, trial
23:26   replay_lane sign-off  +67.7     n/a       +6.5 FF   n/a      n/a   21,234   2026-12-28-interface-repairs, trial, --only logic,timing, PASS
23:49   replay_top  sign-off  +37.3     n/a       +10.6 FF  n/a      n/a   59,093   2026-12-28-interface-repairs, trial, --only logic,timing, PASS
23:45   replay_top  synthesis -24.4     n/a       n/a       n/a      n/a   35,947   2026-12-28-interface-repairs, choice off the hold result
23:48   replay_top  synthesis +3.6      0         n/a       n/a      n/a   35,224   2026-12-28-interface-repairs, checked time registered
00:00   replay_lane sign-off  +67.7     n/a       +6.5 FF   0        0     21,234   2026-12-28-interface-repairs, trial, record against release 1.5
00:03   replay_top  final     +9.0      0         +12.0     0        0     61,268   2026-12-28-interface-repairs, trial
00:37   replay_top  sign-off  +6.0      n/a       +10.0 FF  0        0     61,268   2026-12-28-interface-repairs, trial, record and levels against release 1.5
00:48   replay_lane sign-off  +67.7     n/a       +6.5 FF   0        0     21,234   2026-12-28-interface-repairs, clean run, PASS
01:21   replay_top  sign-off  +6.0      n/a       +10.0 FF  0        0     61,268   2026-12-28-interface-repairs, clean run, PASS
01:45   replay_lane release   +67.7     n/a       +6.5 FF   0        0     21,234   2026-12-28-interface-repairs, release 1.6, PASS
02:20   replay_top  release   +6.0      n/a       +10.0 FF  0        0     61,268   2026-12-28-interface-repairs, release 1.6, PASS
04:27   replay_top  final     +33.5     0         +12.0     0        0     63,191   2026-12-28-early-capture, trial B, measured lane delay
04:28   replay_top  final     +45.9     0         +11.7     0        0     58,667   2026-12-28-early-capture, trial A, scan output buffers, wide rule
04:28   replay_top  final     +24.7     0         +12.1     0        0     58,912   2026-12-28-early-capture, trial C, A and B
04:31   replay_top  sign-off  +27.7     n/a       +10.7 FF  n/a      n/a   63,191   2026-12-28-early-capture, trial B, --only slack,electrical, PASS
04:32   replay_top  sign-off  +45.8     n/a       +8.8 FF   n/a      n/a   58,667   2026-12-28-early-capture, trial A, --only slack,electrical, PASS
04:32   replay_top  sign-off  +35.8     n/a       +9.4 FF   n/a      n/a   58,912   2026-12-28-early-capture, trial C, --only slack,electrical, PASS
04:46   replay_top  final     +47.5     0         +11.9     0        0     58,932   2026-12-28-early-capture, trial D, B and scan output buffers
04:49   replay_top  sign-off  +55.5     n/a       +9.9 FF   n/a      n/a   58,932   2026-12-28-early-capture, trial D, --only slack,electrical, PASS
04:56   replay_lane final     +56.3     0         +6.3      0        0     21,234   2026-12-28-early-capture, clean run
05:04   replay_lane sign-off  +67.7     n/a       +6.5 FF   0        0     21,234   2026-12-28-early-capture, clean run, PASS
05:08   replay_top  final     +47.5     0         +11.9     0        0     58,932   2026-12-28-early-capture, clean run
05:41   replay_top  sign-off  +55.5     n/a       +9.9 FF   0        0     58,932   2026-12-28-early-capture, clean run, PASS
======= =========== ========= ========= ========= ========= ======== ===== ======== ===================================
