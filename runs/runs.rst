Runs
====

Each row is one layout run that decided something. WNS, TNS and hold are the
sign-off timer's on core_clk in ``func`` (setup at the slow corner, hold at the
fast corner) where a sign-off run was made, and the flow's own timer otherwise,
marked (flow). Overflow is global routing's count of tracks over the adjusted
capacity. Area is the standard-cell area without fill.

===== ========================== ============== ========== ========= ========= ========= ======= ===========
Run   Design                     Stage reached  WNS (ns)   TNS (ns)  Hold (ns) Overflow  DRC     Area (um2)
===== ========================== ============== ========== ========= ========= ========= ======= ===========
r01   12 to 20 entries           placement      see record 0 to -1.1 n/a       n/a       n/a     see record
r02   16 entries, first pass     final, so3     +0.169     0         +0.021    n/a       0       n/a
r02   16 entries, sixth pass     final, so6     +0.396     0         +0.015    36        0       542,885
r03   12 entries, 60 um audio    whole sign-off -0.174     -0.174    +0.001    n/a       0       see record
r04   two ECO rounds             ECO, stopped   +0.047     0         +0.056    n/a       0       n/a
r05   three ECO rounds           whole sign-off -0.517     -2.399    +0.056    172 (1)   0       see record
r06   capture registers,         whole sign-off +0.333     0         +0.055    n/a (2)   0       521,794
      30 um corridor
r07   busy level of the          whole sign-off +0.130     0         +0.046    353 (1)   0       524,262
      crossing
r08   closure at the frozen      whole sign-off +0.130     0         +0.046    353 (1)   0       524,262
      outline, fresh clone
r09   release 1.0, release bars  whole sign-off +0.130     0         +0.046    353 (1)   0 (3)   524,262
r10   1.1 stream status ECO on   whole sign-off +0.131     0         +0.046    17 (4)    0       524,764
      the r09 layout
r11   release 1.1, both          whole sign-off +0.130 and 0         +0.046    as r09    0 (3)   524,262 and
      releases, release bars                    +0.131                         and r10             524,764
r12   1.2 spare cells on the     whole sign-off +0.131     0         +0.046    17 (5)    0       531,452
      r11 layout
r13   release 1.2, all three     whole sign-off +0.130,    0         +0.046    as r09,   0 (3)   as r11 and
      releases, release bars                    +0.131,                        r10, r12          531,452
                                                +0.131
r14   1.3 stream-fault           whole sign-off +0.132     0         +0.046    n/a (6)   0       531,452
      interrupt, metal only
r15   release 1.3, all four      whole sign-off +0.130,    0         +0.046    as r09,   0 (3)   as r13 and
      releases, release bars                    +0.131,                        r10, r12,         531,452
                                                +0.131,                        r14
                                                +0.132
r16   power analysis of the 1.3  power check    n/a        n/a       n/a       n/a       n/a     531,452
      layout (26.985 mW)         only
r17   1.4 flow on the 1.3 RTL,   ECO, partial   +0.309     0         +0.057    n/a       n/a     n/a
      26.865 mW                  sign-off
r18   1.4 clock tree, RTL        ECO, partial   +0.199     0         +0.050    n/a       n/a     n/a
      patches in progress        sign-off
r19   release 1.4 layout,        ECO, partial   +0.134     0         +0.041    n/a       n/a     530,904
      21.888 mW                  sign-off
r20   release 1.4, first whole   whole sign-off +0.134     0         +0.041    n/a       0       530,904
      run
r21   all five releases,         whole sign-off +0.130 to  0         +0.041 to as r09,   0 (3)   as r15 and
      release bars                              +0.134               +0.046    r10, r12,         530,904
                                                                               r14, r19
r22   1.4 chains ended beside    whole sign-off +0.391     0         +0.059    68 (7)    0       534,551
      their pins
r23   all five releases,         whole sign-off +0.130 to  0         +0.046 to as r09,   0 (3)   as r15 and
      release bars                              +0.391               +0.059    r10, r12,         534,551
                                                                               r14, r22
r24   2.0 first floorplan,       global route   +0.430     n/a       n/a       333 (8)   n/a     n/a
      chain 7 over its bound                    (flow)
r25   2.0 chain start rule       global route   +0.500     0         +0.052    231 (8)   n/a     n/a
                                                (flow)               (flow)
r26   release 2.0, dsp_core_2k,  whole sign-off +0.126     0         +0.048    211 (8)   0       532,407
      advance 1.13 to 1.24 ns
r27   all six releases,          whole sign-off +0.126 to  0         +0.046 to as r09,   0 (3)   as r23 and
      release bars                              +0.391               +0.059    r10, r12,         532,407
                                                                               r14, r22,
                                                                               r26
r28   1.4 layout of r22 timed at extraction     -0.310     -3.249    +0.059    as r22    as r22  534,551
      8.00 ns (9)                only
r29   1.5 first layout and       whole sign-off +0.165     0         +0.046    45        0       545,303
      sign-off, chain ends over
      their bound
r30   1.5 at 125 MHz, chains     whole sign-off +0.120     0         +0.042    430 (10)  0       540,900
      ended beside their pins
r31   release run of 58b1baa,    whole sign-off +0.126 to  0         +0.046 to as r23,   0 (3)   as r27
      1.5 part not ended                        +0.391               +0.059    r26
r32   release run of ec8e27c,    stopped in 1.1 n/a        n/a       n/a       n/a       n/a     n/a
      stopped for the r33
      settings
r33   1.5 trials of fitted wire  extraction     +0.189 and 0         +0.033,   365 and   0       n/a
      values (11)                               +0.413               +0.045    507
r34   1.5 with the r33 values,   whole sign-off +0.342     0         +0.037    390 (12)  0       550,124
      data window 0.80 to 0.90
r35   release run of ea25174,    whole sign-off +0.126 to  0         +0.037 to as r27    0 (3)   as r27 and
      all seven configurations                  +0.391               +0.059    and r34           550,124
r36   1.4.1, first layout        whole sign-off -          -         -         62 (13)   0       535,047
      (clock slew 163.8 ps)
r36   1.4.1 with the clock ECO   whole sign-off +0.085     0         +0.052    62 (13)   0       535,047
r36   2.0.1, first layout        global route   +0.474     -         -         -         -       -
      (outline 7.56 um taller)                  (flow)
r36   2.0.1 in the 2.0 frame     whole sign-off +0.333     0         +0.051    120 (13)  0       541,954
r36   1.5.1, first layout        global route   -0.640     -13.935   +0.050    3670 (13) -       -
      (regions swapped)
r36   1.5.1 with two placement   whole sign-off +0.336     0         +0.054    110 (13)  0       568,553
      regions                                   (8.00 ns)
r37   release run of c2f34c8,    whole sign-off +0.085 to  0         +0.051 to as r36    0 (3)   as r36
      1.4.1, 2.0.1 and 1.5.1                    +0.336               +0.054
r38   1.4.2, stream output       whole sign-off +0.562     0         +0.047    114 (14)  0       530,852
      registers at their pins
r38   1.5.2, first layout        own checks     -          -         -         405 (14)  -       -
      (spare flops off their
      leaf)
r38   1.5.2 with the spare rule  whole sign-off +0.131     0         +0.058    405 (14)  0       543,654
      in the clock ECO                          (8.00 ns)
r39   release run of f3f6035,    whole sign-off +0.131 to  0         +0.047 to as r38    0 (3)   as r38
      1.4.2, 2.0.1 and 1.5.2                    +0.562               +0.058    and r36
===== ========================== ============== ========== ========= ========= ========= ======= ===========

(1) Tracks over the adjusted capacity (145 gcell edges in r05); every edge still
had free tracks, and detailed routing ended with no violation.

(2) The global-routing log of r06 was overwritten by the next run before its
overflow was read.

(3) Main rules only: the release bars leave out the kit's extra rules for a
block of over 10,000 cells. They passed in r08 on the same geometry.

(4) Tracks over the adjusted capacity on 17 gcell edges after the incremental
global route of the changed nets, all with free tracks; the 1.0 routes are
kept, so the whole-layout figure of r09 is not measured again.

(5) Tracks over the adjusted capacity on 17 gcell edges after the global route
of the ties on Metal1 and Metal2 with every other wire held, all with free
tracks. The incremental global route that followed stored no congestion of its
own.

(6) The held route of the changed nets stores no whole-layout overflow; the
1.2 routes are kept.

(7) Tracks over the adjusted capacity on 66 gcell edges, 16 of them short of
tracks, at the end of the global-route stage of r22; detailed routing ended with
no violation.

Records: ``r01-register-count.rst``, ``r02-first-route.rst``,
``r03-twelve-entries.rst``, ``r04-two-eco-rounds.rst``,
``r05-three-eco-rounds.rst``, ``r06-audio-corridor.rst``,
``r07-busy-level.rst``, ``r08-closure.rst``, ``r09-release.rst``,
``r10-eco.rst``, ``r11-release.rst``, ``r12-spare.rst``, ``r13-release.rst``, ``r14-metal.rst``,
``r15-release.rst``, ``r16-power-analysis.rst``, ``r17-power-baseline.rst``,
``r18-power-first.rst``, ``r20-power.rst``, ``r21-release.rst``,
``r22-power.rst``, ``r23-release.rst``, ``r24-derivative-floorplan.rst``,
``r25-derivative-global-route.rst``, ``r26-derivative.rst``,
``r27-release.rst``, ``r28-speed-analysis.rst``, ``r29-speed-first.rst``, ``r30-speed.rst``, ``r31-release.rst``,
``r33-speed-wires.rst``, ``r34-speed.rst``, ``r35-release.rst``,
``r36-fixes.rst``, ``r37-release.rst``, ``r38-output-registers.rst``,
``r39-release.rst``.

(8) Tracks over the adjusted capacity at global route, all edges with free
tracks; detailed routing of r26 ended with no violation. In r24 and r25 the
WNS is that of the F1 class at global route and of the whole design at global
route.

(9) The rebuilt r22 layout read with the 1.5 constraints at the sign-off
extraction, each corner in a session of its own (``make class-paths``). Hold
is that of the fast corner.

(10) Tracks over the adjusted capacity on 325 gcell edges, none short of
tracks; detailed routing of r30 ended with no violation.

(11) Trials b and c, each read by the class table on the extraction of its
last ECO round, with no sign-off run; trial a was read at global route only.
Trials b and c routed with no violation.

(12) Tracks over the adjusted capacity on 323 gcell edges, none short of
tracks; detailed routing of r34 ended with no violation.

(13) The overflow that the global-route stage's log gives last, in tracks;
detailed routing of each r36 layout that was routed ended with no violation.
The first 1.4.1 layout and the one with the clock ECO share their routes up to
the third ECO round. The first 1.5.1 layout stopped at global route, whose
incremental routes left the overflow given.

(14) The overflow that the global-route stage's log gives last, in tracks (22
and 34 edges short of tracks); detailed routing of both r38 layouts ended with
no violation. The two 1.5.2 layouts share their routes up to the clock ECO.
