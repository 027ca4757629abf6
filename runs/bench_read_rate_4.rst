Bench: sustained read rate over long streams
============================================

The requirement is that healthy reads sustain one line per fabric cycle. The testbench's own stream holds 4,748
reads at DDR5-6400 and 4,761 at DDR5-4800, which covers one refresh interval of each channel, so its figure
depends on where the refreshes fall and says little about the rate that holds over a longer time. ``bench-14``
measures the rate over streams of 20,000 reads at 64 seeds for each grade and for the strided streams.

``bench-14`` is ``scripts/read_rate.py`` on commit b455448, whose RTL is that of 2e69645 (the write engine's held
stripe wait), the RTL that is taken to layout. The script builds the testbench with Verilator as the sign-off
command builds it (``-O1``, ``--x-initial unique``) and runs the workload run (DDR5-6400), the grade run
(DDR5-4800) and the strides run with ``+reads_only +read_stream=20000``, three runs at a time::

  scripts/read_rate.py --seeds 1-64 --reads 20000 --strides --jobs 3 --work /var/cache/lenok-raim/rr24

Each figure is measured as in the project's checks page: reads offered one a cycle, every response taken at once,
the PHY returning each read one cycle after its first ``dfi_rddata_en`` cycle, and the figure the larger of the
cycles per accepted request and the cycles per response up to the last acceptance. A 20,000-read stream spans
21,180 to 22,497 ``clk_fab`` cycles, about five ``tREFI`` intervals (3,120 cycles of ``clk_mem_a`` or 2,340 of
``clk_mem_b``, about 4,388 of ``clk_fab``). The script fails a run in which a channel issued fewer than three REFab while the stream was
offered, a run that does not end, or a run with an error other than its read figure. No run failed, and every
channel issued four to eight REFab in each stream.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 20,000-read stream, 64 seeds (min, median, max)
     - First 4,748 or 4,761 reads of the same stream (min, median, max)
     - Worst seed
   * - ``read_cycles_per_line`` (DDR5-6400, random)
     - 1.064, 1.078, 1.111
     - 1.051, 1.064, 1.083
     - 51 (1.111128)
   * - ``read_cycles_per_line_ddr4800`` (random)
     - 1.097, 1.105, 1.125
     - 1.066, 1.076, 1.165
     - 36 (1.124906)
   * - stride of 1 line
     - 1.065, 1.066, 1.067
     - 1.066, 1.067, 1.071
     - 1
   * - stride of 16 lines
     - 1.068, 1.073, 1.076
     - 1.103, 1.109, 1.112
     - 60
   * - stride of 64 lines
     - 1.064, 1.068, 1.073
     - 1.091, 1.102, 1.110
     - 56
   * - stride of 4,096 lines
     - 1.059, 1.068, 1.073
     - 1.081, 1.099, 1.112
     - 17

The worst values are the printed three-decimal figures. The two worst random streams were run again on a copy of
the testbench that prints six decimals, which gives the values in parentheses. The figures that hold for a
sustained stream are therefore 1.112 cycles a line at DDR5-6400 and 1.125 at DDR5-4800, rounded up.

The first reads of a stream give the figure that a run at the default length gives, because no later read is
answered before their last acceptance. For the first stream of each run this is seen at seed 1, where the
sign-off command's bench part on the same commit printed 1.070 (workload), 1.094 (grade) and 1.068 (stride 1),
the same as the first reads here. The strided streams of 16, 64 and 4,096 lines follow a 20,000-read stream
here, so their first reads meet the refreshes at other points than in the default run, which printed 1.067, 1.067
and 1.106 at seed 1. Over the shorter stream the figure spreads more widely than over the long one, up to 1.165
at DDR5-4800 (seed 61), so a default-length figure at one seed is neither a bound nor the sustained rate.

The figures at seeds 1 to 16 were measured twice, in a first call of the script with both grades alone, and were
the same in every digit.

Per seed
--------

Whole-stream figures of every 20,000-read stream, taken from the script's output:

=====  =========  =========  ========  =========  =========  ===========
Seed   DDR5-6400  DDR5-4800  Stride 1  Stride 16  Stride 64  Stride 4096
=====  =========  =========  ========  =========  =========  ===========
1      1.078      1.111      1.067     1.073      1.068      1.067
2      1.074      1.101      1.066     1.071      1.068      1.070
3      1.084      1.108      1.067     1.071      1.068      1.065
4      1.097      1.106      1.067     1.073      1.067      1.069
5      1.076      1.113      1.067     1.073      1.067      1.067
6      1.088      1.105      1.066     1.071      1.070      1.065
7      1.074      1.100      1.066     1.074      1.067      1.070
8      1.077      1.103      1.065     1.068      1.070      1.067
9      1.089      1.101      1.066     1.072      1.069      1.069
10     1.074      1.105      1.066     1.072      1.066      1.066
11     1.089      1.102      1.066     1.071      1.070      1.071
12     1.064      1.106      1.065     1.072      1.067      1.063
13     1.080      1.097      1.067     1.073      1.070      1.069
14     1.071      1.110      1.067     1.075      1.068      1.072
15     1.076      1.105      1.067     1.072      1.067      1.069
16     1.084      1.106      1.066     1.070      1.068      1.063
17     1.089      1.101      1.067     1.074      1.068      1.073
18     1.092      1.116      1.066     1.070      1.067      1.069
19     1.074      1.106      1.066     1.073      1.067      1.069
20     1.073      1.102      1.067     1.073      1.069      1.070
21     1.075      1.113      1.066     1.071      1.072      1.069
22     1.076      1.099      1.066     1.074      1.071      1.067
23     1.087      1.107      1.065     1.073      1.070      1.071
24     1.070      1.104      1.066     1.074      1.067      1.069
25     1.077      1.100      1.066     1.074      1.068      1.066
26     1.076      1.103      1.065     1.073      1.067      1.067
27     1.078      1.102      1.066     1.074      1.069      1.068
28     1.086      1.105      1.066     1.071      1.071      1.069
29     1.092      1.111      1.067     1.073      1.069      1.067
30     1.078      1.113      1.066     1.073      1.071      1.069
31     1.078      1.105      1.066     1.072      1.068      1.070
32     1.076      1.108      1.066     1.074      1.068      1.069
33     1.088      1.107      1.066     1.071      1.070      1.064
34     1.091      1.107      1.067     1.075      1.071      1.069
35     1.076      1.113      1.067     1.072      1.070      1.068
36     1.088      1.125      1.066     1.073      1.064      1.067
37     1.072      1.110      1.067     1.073      1.071      1.067
38     1.089      1.110      1.067     1.072      1.068      1.066
39     1.081      1.119      1.066     1.072      1.064      1.066
40     1.071      1.120      1.067     1.073      1.069      1.065
41     1.075      1.103      1.067     1.075      1.072      1.069
42     1.072      1.111      1.066     1.072      1.068      1.068
43     1.073      1.101      1.067     1.075      1.070      1.066
44     1.084      1.120      1.066     1.074      1.071      1.068
45     1.088      1.104      1.066     1.072      1.067      1.067
46     1.086      1.105      1.067     1.073      1.070      1.065
47     1.071      1.099      1.066     1.073      1.071      1.064
48     1.097      1.103      1.067     1.074      1.071      1.067
49     1.097      1.102      1.066     1.071      1.067      1.069
50     1.076      1.101      1.066     1.072      1.069      1.067
51     1.111      1.121      1.066     1.073      1.068      1.063
52     1.080      1.112      1.066     1.073      1.066      1.071
53     1.077      1.102      1.066     1.074      1.068      1.069
54     1.073      1.103      1.067     1.075      1.070      1.070
55     1.089      1.101      1.067     1.074      1.065      1.067
56     1.092      1.119      1.067     1.075      1.073      1.066
57     1.090      1.102      1.067     1.072      1.067      1.068
58     1.078      1.100      1.067     1.074      1.066      1.067
59     1.086      1.104      1.066     1.073      1.070      1.068
60     1.080      1.103      1.067     1.076      1.067      1.065
61     1.077      1.109      1.067     1.072      1.069      1.071
62     1.078      1.124      1.066     1.073      1.071      1.066
63     1.089      1.105      1.066     1.071      1.070      1.069
64     1.079      1.115      1.067     1.074      1.068      1.059
=====  =========  =========  ========  =========  =========  ===========

Cause
-----

The slow streams are those in which the channels issue more REFab. At DDR5-6400 the streams whose eight channels
issued 35 to 43 REFab in all read 1.064 to 1.080, and those with 45 to 55 read 1.080 to 1.111; the figure and the
count correlate at 0.88. At DDR5-4800 the streams with 46 to 49 REFab read 1.097 to 1.120, and those with 50 to 56
read 1.116 to 1.125 (0.64). About five intervals call for about 40 REFab, so most of the extra ones come ahead
of their time, and a partition refreshes early when it has been idle past half its interval, which a dispatch
held up by another refreshing channel causes (pending row ``raim_refresh_alignment``). This was read from the
counts and not traced cycle by cycle. Seed 51, the worst at DDR5-6400, issued 53 REFab, and its
``fab_req_ready`` was low in 1,693 cycles against 1,296 at seed 1.

Open
----

* The sign-off command takes no figure from a run that fails, so while the workload and grade runs fail on their
  read figures it reports neither ``bench_read_cycles_per_line`` nor ``bench_read_cycles_per_line_ddr4800``. In
  ``signoff run --only bench,goals`` on this commit every goal, the locked ones included, ended as an error
  ("this run measured no figure"), and the figures were ``bench_sequential_write_cycles_per_line`` 3.696 and the
  cycle counts alone. No goal of the project holds these figures for that reason.
* The checks page gives the default stream as 4,838 reads, and the testbench runs 4,748 at DDR5-6400 and 4,761
  at DDR5-4800 with the default timing.
* The bench part on this commit printed ``write_cycles_per_line`` 11.649 at seed 1, and the grade run's read
  figure 1.094, where the RTL before the held stripe wait printed 12.064 and 1.070 (``bench-11`` and ``bench-13``).
* Longer streams, other PHY latencies and grade changes within a stream were not run.

Cost
----

The run took 596 s of wall time and 1,763 s of user CPU (6 s of system), three simulations at a time beside other
work at a load average of 6.5 to 7.5. A run took 5.1 s of CPU on average at DDR5-6400 (4.1 to 5.8), 5.4 s at
DDR5-4800 (4.3 to 6.2) and 17.1 s for the four strided streams (13.2 to 20.2). The first call, with the build
and seeds 1 to 16 of both grades, took 140 s of wall time and 361 s of user CPU. The sign-off command's bench
part took 128 s and counted 57 s for the twelve runs.

Script output
-------------

The lines below are an excerpt of the output of ``scripts/read_rate.py`` for this run, generated by that script
and not edited beyond the omissions marked ``[...]``.

.. code-block:: text

   read_rate: seeds 1-64, 20000 reads a stream, runs workload (6400), grade (4800), strides (6400 strides), 3 at a time
   read_rate: bench binary is up to date
   [...]
   grade 6400 seed 1 read_cycles_per_line: whole stream 1.078 (1.078 per request, 1.078 per response, 20000 reads in 21568 cycles), first 4748 reads 1.070, refreshes of each channel 5 to 6, CPU 4.2 s
   grade 6400 seed 51 read_cycles_per_line: whole stream 1.111 (1.111 per request, 1.111 per response, 20000 reads in 22215 cycles), first 4748 reads 1.065, refreshes of each channel 6 to 7, CPU 5.1 s
   grade 4800 seed 1 read_cycles_per_line_ddr4800: whole stream 1.111 (1.111 per request, 1.111 per response, 20000 reads in 22228 cycles), first 4761 reads 1.094, refreshes of each channel 6 to 6, CPU 5.6 s
   grade 4800 seed 36 read_cycles_per_line_ddr4800: whole stream 1.125 (1.125 per request, 1.124 per response, 20000 reads in 22497 cycles), first 4761 reads 1.078, refreshes of each channel 6 to 7, CPU 4.3 s
   grade 6400 strides seed 17 read_cycles_per_line_stride_1: whole stream 1.067 (1.066 per request, 1.067 per response, 20000 reads in 21328 cycles), first 4748 reads 1.067, refreshes of each channel 4 to 4, CPU 18.1 s
   grade 6400 strides seed 17 read_cycles_per_line_stride_16: whole stream 1.074 (1.074 per request, 1.062 per response, 20000 reads in 21488 cycles), first 4748 reads 1.110, refreshes of each channel 4 to 4, CPU 18.1 s
   grade 6400 strides seed 17 read_cycles_per_line_stride_64: whole stream 1.068 (1.068 per request, 1.058 per response, 20000 reads in 21355 cycles), first 4748 reads 1.099, refreshes of each channel 4 to 5, CPU 18.1 s
   grade 6400 strides seed 17 read_cycles_per_line_stride_4096: whole stream 1.073 (1.073 per request, 1.060 per response, 20000 reads in 21456 cycles), first 4748 reads 1.112, refreshes of each channel 4 to 5, CPU 18.1 s
   [...]
   read_rate: summary
   grade 6400 read_cycles_per_line over 64 seeds: whole stream min 1.064, median 1.078, max 1.111; first 4748 reads min 1.051, median 1.064, max 1.083
   grade 6400: CPU 5.1 s a run on average (4.1 to 5.8)
   grade 4800 read_cycles_per_line_ddr4800 over 64 seeds: whole stream min 1.097, median 1.105, max 1.125; first 4761 reads min 1.066, median 1.076, max 1.165
   grade 4800: CPU 5.4 s a run on average (4.3 to 6.2)
   grade 6400 strides read_cycles_per_line_stride_1 over 64 seeds: whole stream min 1.065, median 1.066, max 1.067; first 4748 reads min 1.066, median 1.067, max 1.071
   grade 6400 strides read_cycles_per_line_stride_16 over 64 seeds: whole stream min 1.068, median 1.073, max 1.076; first 4748 reads min 1.103, median 1.109, max 1.112
   grade 6400 strides read_cycles_per_line_stride_64 over 64 seeds: whole stream min 1.064, median 1.068, max 1.073; first 4748 reads min 1.091, median 1.102, max 1.110
   grade 6400 strides read_cycles_per_line_stride_4096 over 64 seeds: whole stream min 1.059, median 1.068, max 1.073; first 4748 reads min 1.081, median 1.099, max 1.112
   grade 6400 strides: CPU 17.1 s a run on average (13.2 to 20.2)
   read_rate: done
