Latency across ADC clock phases on the released netlists
========================================================

Run ``latency-2`` is ``make latency`` (scripts/latency_run.sh, with the table
and verdict of scripts/latency_table.py) at commit ``8094135``, on the whole
sign-off runs of release 1.0: the chip's netlist as ``chip-signoff-10``
exported it from layout ``chip-route-22``, and the partition's as
``channel-signoff-7`` exported it, each with its cell and memory models and
no RTL file. The testbench, model and RTL are those of ``6379abb``, which
made the layout. The RTL runs once from a zero start and the netlists four
times (random starts from seeds 1 to 3, and all ones), with the sign-off's
Verilator options. The test itself is described in runs/latency_1.rst.

All five runs end ``BENCH PASS`` with 0 errors, and every netlist run
printed the RTL's latencies to the picosecond at all 46 points::

    latency jump between 4250 and 4500 ps of adc phase
    latency jump between 12750 and 13000 ps of adc phase
    latency jump between 21250 and 21500 ps of adc phase
    latency jump between 29750 and 30000 ps of adc phase
    latency over the sweep: 153074 to 161340 ps at a common phase
    FIGURE latency_max_cycles 19.441
    FIGURE latency_spread_ns 0.000
    test latency: 0 errors, 1497 requests, 1497 responses, 88 schedule epochs, 88 discovered
    PASS latency run: 46 points, every run BENCH PASS, the netlists' latencies equal the RTL's

At a common phase the four channels' latencies are equal, from 18.000 to
18.972 core cycles, and with the lanes up to one core cycle apart the
longest is 19.441 core cycles, against the limit of 24. The figures equal
those of ``latency-1`` on ``chip-route-11``. The run took 6 minutes on 2
threads for each build and one for each simulation.

``make check-latency-fails`` then gave the table a netlist latency 1 ps off
the RTL's and a log without its verdict, and it failed on both.

Latencies
---------

Phase and lane skew in ns from the ADC clock's reference edge, latencies in
ns for channels 0 to 3 on the RTL and on the netlists from seed 1, and
channel 0's latency in core cycles (latency_table.txt of the run)::

    phase_ns  lane_skew_ns                 rtl_ch0  rtl_ch1  rtl_ch2  rtl_ch3  net_ch0  net_ch1  net_ch2  net_ch3  ch0_cycles
    0.000     0.000/0.000/0.000/0.000      157.324  157.324  157.324  157.324  157.324  157.324  157.324  157.324      18.500
    1.000     0.000/0.000/0.000/0.000      156.324  156.324  156.324  156.324  156.324  156.324  156.324  156.324      18.382
    2.000     0.000/0.000/0.000/0.000      155.324  155.324  155.324  155.324  155.324  155.324  155.324  155.324      18.265
    3.000     0.000/0.000/0.000/0.000      154.324  154.324  154.324  154.324  154.324  154.324  154.324  154.324      18.147
    4.000     0.000/0.000/0.000/0.000      153.324  153.324  153.324  153.324  153.324  153.324  153.324  153.324      18.030
    4.250     0.000/0.000/0.000/0.000      153.074  153.074  153.074  153.074  153.074  153.074  153.074  153.074      18.000
    4.500     0.000/0.000/0.000/0.000      161.328  161.328  161.328  161.328  161.328  161.328  161.328  161.328      18.971
    5.000     0.000/0.000/0.000/0.000      160.828  160.828  160.828  160.828  160.828  160.828  160.828  160.828      18.912
    6.000     0.000/0.000/0.000/0.000      159.828  159.828  159.828  159.828  159.828  159.828  159.828  159.828      18.794
    7.000     0.000/0.000/0.000/0.000      158.828  158.828  158.828  158.828  158.828  158.828  158.828  158.828      18.677
    8.000     0.000/0.000/0.000/0.000      157.828  157.828  157.828  157.828  157.828  157.828  157.828  157.828      18.559
    9.000     0.000/0.000/0.000/0.000      156.828  156.828  156.828  156.828  156.828  156.828  156.828  156.828      18.442
    10.000    0.000/0.000/0.000/0.000      155.828  155.828  155.828  155.828  155.828  155.828  155.828  155.828      18.324
    11.000    0.000/0.000/0.000/0.000      154.828  154.828  154.828  154.828  154.828  154.828  154.828  154.828      18.206
    12.000    0.000/0.000/0.000/0.000      153.828  153.828  153.828  153.828  153.828  153.828  153.828  153.828      18.089
    12.500    0.000/0.000/0.000/0.000      153.328  153.328  153.328  153.328  153.328  153.328  153.328  153.328      18.030
    12.750    0.000/0.000/0.000/0.000      153.078  153.078  153.078  153.078  153.078  153.078  153.078  153.078      18.001
    13.000    0.000/0.000/0.000/0.000      161.332  161.332  161.332  161.332  161.332  161.332  161.332  161.332      18.971
    14.000    0.000/0.000/0.000/0.000      160.332  160.332  160.332  160.332  160.332  160.332  160.332  160.332      18.854
    15.000    0.000/0.000/0.000/0.000      159.332  159.332  159.332  159.332  159.332  159.332  159.332  159.332      18.736
    16.000    0.000/0.000/0.000/0.000      158.332  158.332  158.332  158.332  158.332  158.332  158.332  158.332      18.619
    17.000    0.000/0.000/0.000/0.000      157.332  157.332  157.332  157.332  157.332  157.332  157.332  157.332      18.501
    18.000    0.000/0.000/0.000/0.000      156.332  156.332  156.332  156.332  156.332  156.332  156.332  156.332      18.383
    19.000    0.000/0.000/0.000/0.000      155.332  155.332  155.332  155.332  155.332  155.332  155.332  155.332      18.266
    20.000    0.000/0.000/0.000/0.000      154.332  154.332  154.332  154.332  154.332  154.332  154.332  154.332      18.148
    21.000    0.000/0.000/0.000/0.000      153.332  153.332  153.332  153.332  153.332  153.332  153.332  153.332      18.031
    21.250    0.000/0.000/0.000/0.000      153.082  153.082  153.082  153.082  153.082  153.082  153.082  153.082      18.001
    21.500    0.000/0.000/0.000/0.000      161.336  161.336  161.336  161.336  161.336  161.336  161.336  161.336      18.972
    22.000    0.000/0.000/0.000/0.000      160.836  160.836  160.836  160.836  160.836  160.836  160.836  160.836      18.913
    23.000    0.000/0.000/0.000/0.000      159.836  159.836  159.836  159.836  159.836  159.836  159.836  159.836      18.795
    24.000    0.000/0.000/0.000/0.000      158.836  158.836  158.836  158.836  158.836  158.836  158.836  158.836      18.678
    25.000    0.000/0.000/0.000/0.000      157.836  157.836  157.836  157.836  157.836  157.836  157.836  157.836      18.560
    26.000    0.000/0.000/0.000/0.000      156.836  156.836  156.836  156.836  156.836  156.836  156.836  156.836      18.443
    27.000    0.000/0.000/0.000/0.000      155.836  155.836  155.836  155.836  155.836  155.836  155.836  155.836      18.325
    28.000    0.000/0.000/0.000/0.000      154.836  154.836  154.836  154.836  154.836  154.836  154.836  154.836      18.207
    29.000    0.000/0.000/0.000/0.000      153.836  153.836  153.836  153.836  153.836  153.836  153.836  153.836      18.090
    29.500    0.000/0.000/0.000/0.000      153.336  153.336  153.336  153.336  153.336  153.336  153.336  153.336      18.031
    29.750    0.000/0.000/0.000/0.000      153.086  153.086  153.086  153.086  153.086  153.086  153.086  153.086      18.002
    30.000    0.000/0.000/0.000/0.000      161.340  161.340  161.340  161.340  161.340  161.340  161.340  161.340      18.972
    31.000    0.000/0.000/0.000/0.000      160.340  160.340  160.340  160.340  160.340  160.340  160.340  160.340      18.855
    32.000    0.000/0.000/0.000/0.000      159.340  159.340  159.340  159.340  159.340  159.340  159.340  159.340      18.737
    33.000    0.000/0.000/0.000/0.000      158.340  158.340  158.340  158.340  158.340  158.340  158.340  158.340      18.619
    0.500     0.000/2.834/5.669/8.504      165.328  162.494  159.659  156.824  165.328  162.494  159.659  156.824      19.441
    9.100     2.834/5.669/8.504/0.000      162.398  159.563  156.728  165.232  162.398  159.563  156.728  165.232      19.097
    17.700    5.669/8.504/0.000/2.834      159.467  156.632  165.136  162.302  159.467  156.632  165.136  162.302      18.752
    26.300    8.504/0.000/2.834/5.669      156.536  165.040  162.206  159.371  156.536  165.040  162.206  159.371      18.407
    
    latency_max_cycles 19.441
    latency_spread_ns 0.0
    PASS latency run: 46 points, every run BENCH PASS, the netlists' latencies equal the RTL's

Not covered
-----------

- The simulations have no cell or wire delays, so the latencies are those
  at the core flops; the pads and clock trees add about half a core cycle
  at the pins by the plan's estimate, which was not measured.
- The netlists are the sign-off runs' exports of the layouts, not the
  flow's ``final.v`` files that the hand-off carries; the two differ as
  files (the export leaves out the cells without signal pins).
- The skewed lanes are four points, not a sweep, and no skew beyond one
  core cycle was tried.
