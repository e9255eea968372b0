Power map of release 2.1
========================

Where the 52.58 mW of release 2.1 go, read from the ``power`` results of
its sign-off run: ``make signoff`` on a clean checkout of b0b1a8a, the
release 2.1 run (configuration ``marimba_stc_chains``, TT, func mode,
workload ``test=workload,seed=1``, 27,131.5 ns; runs/release_2_1.rst), and
beside it the release 2.0 run at 64ad101 (``marimba_stc_gated``,
runs/release_2_0.rst). Nothing was run again. ``scripts/power_map.py``
groups each run's ``power/instances.tsv`` as for release 1.2
(runs/power_map_1_2.rst)::

    python3 scripts/power_map.py --run BUILD/signoff --repo CHECKOUT

On both runs every sum matches report.json to 0.0001 mW. Every figure that
includes the SRAMs rests on the typical-only SRAM view and is an estimate.

By kind, in mW at TT
--------------------

=======================  =====================  =====================
kind                     release 2.0            release 2.1
=======================  =====================  =====================
storage flops            1.021 (6,128)          1.021 (6,128)
other flops              2.899 (2,522)          2.891 (2,522)
clock buffers and gates  2.597 (1,057)          2.498 (1,031)
hold delay cells         0.120 (7,725)          0.087 (1,030)
combinational            4.798 (23,454)         4.704 (23,439)
SRAMs (estimate)         41.375                 41.374
logic and clock          11.434                 11.201
total                    52.809                 52.575
=======================  =====================  =====================

Instance counts in brackets. The hold delay cells drew 0.120 mW in release
2.0, 1.0% of its logic power, and draw 0.087 mW in release 2.1: removing
6,695 of them saved 0.033 mW. They are small cells on shift paths, which
toggle only as often as the flop before them. The rest of the 0.233 mW
saved is in the clock tree (0.099 mW, 26 fewer buffers and gates), the
combinational cells (0.094 mW) and the other flops (0.008 mW).

Combinational power, 1.2 to 2.0
-------------------------------

The README's table of release 2.0 gives combinational cells 4.25 mW in
release 1.2 and 4.92 mW in release 2.0; its power map counted the hold
delay cells among them. Split as above, release 2.0's 4.92 mW is 4.798 mW
of combinational cells and 0.120 mW of hold delay cells, so the hold delay
cells are 0.12 of the 0.67 mW rise, and 0.55 mW lies in the other
combinational cells. That part was not traced further here.

Release 2.1, the whole map
--------------------------

::

    Run of the release 2.1 sign-off folder: marimba_stc_chains, top marimba_stc, verdict OPEN.

    =======================================  ==========
    figure (report.json)                          value
    =======================================  ==========
    power_mw                                     52.575
    internal_power_mw                            22.761
    switching_power_mw                            4.690
    leakage_power_mw                              1.124
    clock_power_mw                                2.498
    sequential_power_mw                           3.913
    combinational_power_mw                        4.790
    macro_power_mw                               41.374
    clock_slew_ps                                23.788
    period_clk_ns                                 1.000
    workload_ns                              27,131.500
    logic power (power_mw - macro_power_mw)      11.201
    =======================================  ==========

    By unit

    =================  =========  ========  =========  =======  ==============  ==========
    group              instances  internal  switching  leakage  sign-off adder  total (mW)
    =================  =========  ========  =========  =======  ==============  ==========
    bank 0 queue           1,344     0.268      0.230    0.003                       0.500
    bank 0 rest            1,457     0.261      0.145    0.003                       0.410
    bank 1 queue           1,313     0.286      0.234    0.003                       0.524
    bank 1 rest            1,519     0.258      0.171    0.004                       0.433
    bank 2 queue           1,348     0.279      0.206    0.002                       0.488
    bank 2 rest            1,471     0.269      0.169    0.004                       0.441
    bank 3 queue           1,428     0.288      0.216    0.004                       0.508
    bank 3 rest            1,420     0.262      0.160    0.004                       0.427
    bank 4 queue           1,288     0.274      0.201    0.003                       0.478
    bank 4 rest            1,370     0.254      0.130    0.003                       0.387
    bank 5 queue           1,251     0.255      0.178    0.002                       0.435
    bank 5 rest            1,339     0.250      0.123    0.003                       0.375
    bank 6 queue           1,270     0.262      0.196    0.003                       0.460
    bank 6 rest            1,453     0.257      0.143    0.003                       0.403
    bank 7 queue           1,534     0.303      0.204    0.004                       0.510
    bank 7 rest            1,426     0.257      0.143    0.004                       0.404
    response               5,538     0.277      0.186    0.023                       0.485
    spill                  1,554     0.154      0.043    0.005                       0.203
    ingress                  708     0.254      0.112    0.001                       0.366
    hub                    2,823     0.503      0.054    0.009                       0.565
    register port            453     0.010      0.000    0.002                       0.012
    clock tree               843     0.967      1.419    0.003                       2.389
    SRAMs                      8    16.313      0.030    1.031          24.000      41.374
    fill, tap and tie    903,091     0.000      0.000    0.000                       0.000
    =================  =========  ========  =========  =======  ==============  ==========
    sum                  937,249    22.761      4.690    1.124          24.000      52.575
    =================  =========  ========  =========  =======  ==============  ==========

    By kind

    =======================  =========  ========  =========  =======  ==============  ==========
    group                    instances  internal  switching  leakage  sign-off adder  total (mW)
    =======================  =========  ========  =========  =======  ==============  ==========
    storage flops                6,128     0.988      0.015    0.018                       1.021
    other flops                  2,522     2.748      0.136    0.008                       2.891
    clock buffers and gates      1,031     1.065      1.430    0.003                       2.498
    hold delay cells             1,030     0.033      0.054    0.000                       0.087
    combinational               23,439     1.615      3.026    0.063                       4.704
    SRAMs                            8    16.313      0.030    1.031          24.000      41.374
    fill, tap and tie          903,091     0.000      0.000    0.000                       0.000
    =======================  =========  ========  =========  =======  ==============  ==========
    sum                        937,249    22.761      4.690    1.124          24.000      52.575
    =======================  =========  ========  =========  =======  ==============  ==========

    Sums against report.json

    =================  ===========  ===========  ==========
    check              groups (mW)  report (mW)  difference
    =================  ===========  ===========  ==========
    internal               22.7613      22.7613    -0.00000
    switching               4.6904       4.6904    +0.00000
    leakage                 1.1236       1.1236    +0.00000
    total with adders      52.5753      52.5753    -0.00000
    total by kind          52.5753      52.5753    -0.00000
    SRAMs with adders      41.3742      41.3742    +0.00000
    =================  ===========  ===========  ==========

    SRAMs: 8 macros, 17.374 mW in instances.tsv (Liberty only), 24.000 mW of sign-off adders (fakeram7_2048x39 3 mW each), macro_power_mw 41.374.

    Flop groups

    ====================  =====  ===========  =============  ================================  ===========================================  ====================  ===================  ============  =======================  =========================
    flop group            flops  clock (MHz)  internal (mW)  internal per flop per cycle (fJ)  Liberty CLK pin, timer's state weights (fJ)  QN toggles per cycle  D toggles per cycle  leaf drivers  leaf net switching (mW)  leaf driver internal (mW)
    ====================  =====  ===========  =============  ================================  ===========================================  ====================  ===================  ============  =======================  =========================
    queue storage         3,920        1,000          0.904                             0.231                                        1.150               0.00631              0.38357           266                    0.019                      0.013
    response storage      1,728        1,000          0.063                             0.037                                        1.207               0.00140              0.04764            98                    0.003                      0.002
    spill storage           416        1,000          0.021                             0.050                                        1.170               0.00000              0.08671           106                    0.000                      0.000
    spill hub storage        64        1,000          0.000                             0.000                                        1.216               0.00000              0.00001             4                    0.000                      0.000
    other flops, clk      2,444        1,000          2.738                             1.120                                        1.206               0.06435              0.06435           231                    0.683                      0.561
    other flops, reg_clk     78          100          0.010                             1.250                                        1.255               0.00000              0.00000             7                    0.003                      0.003
    ====================  =====  ===========  =============  ================================  ===========================================  ====================  ===================  ============  =======================  =========================

    Leaf figures are the switching (the leaf net) and internal power of the cells that drive the flops' clock pins, shared by the count of flop clock pins on each net.

    ============================================================================  =====  =====  ========================
    Liberty, TT, at the run's clock slew                                            VDD    VSS  VDD + VSS (fJ per cycle)
    ============================================================================  =====  =====  ========================
    SDFHx1_ASAP7_75t_L pin CLK, rise + fall, holding (D = Q, SE = 0), at 23.8 ps  0.630  0.629                     1.259
      state D=0 SI=0 QN=1                                                         0.629  0.628                     1.257
      state D=0 SI=1 QN=1                                                         0.631  0.629                     1.260
      state D=1 SI=0 QN=0                                                         0.630  0.630                     1.260
      state D=1 SI=1 QN=0                                                         0.630  0.630                     1.259
    ============================================================================  =====  =====  ========================

    SDFHx1_ASAP7_75t_L CLK pin capacitance 0.4915 fF; nominal voltage 0.7 V.

    Write enables of the storage entries (activity.tcl)

    =================  =======  ==========================  ==================  ================  ==================
    storage            entries  entries with an enable net  enable duty (mean)  cycles per write          duty range
    =================  =======  ==========================  ==================  ================  ==================
    queue storage          112                         109             0.00736          1 in 136  0.00638 to 0.00855
    response storage        32                           0
    spill storage           32                           0
    spill hub storage        4                           0
    =================  =======  ==========================  ==================  ================  ==================

    An entry's enable net is a net that reaches the D logic of at least half of the entry's bits and of no other entry; its duty is min(duty, 1 - duty) of the driver pin's activity, the largest over such nets. The figures are over the whole simulated run, reset and drain included.

    Storage flops' clock load against the logic power, 11.20 mW

    ==========================================================  =====  ==================
    storage flops' clock load                                      mW  of the logic power
    ==========================================================  =====  ==================
    clock pins, Liberty (count x CLK-pin energy x f)            7.716               68.9%
    flop internal, measured (all of it)                         0.988                8.8%
    leaf clock nets (driver switching)                          0.023                0.2%
    leaf drivers' internal and leakage                          0.017                0.2%
    ==========================================================  =====  ==================
    upper bound (measured internal + leaf nets + leaf drivers)  1.028                9.2%
    ==========================================================  =====  ==================

    Minimum group width (energy per cycle; gain = saved - gate cost)

    =================  =============  ========================  =========================  ================  ==========================  ================  ==============  =====  =====  ======  ==================
    clock gate         enable active  CLK pin, enable low (fJ)  CLK pin, enable high (fJ)  CLK pin cap (fF)  gate cost N = 1 (fJ/cycle)  gate cost N = 35  net gain N = 1  N = 2  N = 4  N = 35  N at which it pays
    =================  =============  ========================  =========================  ================  ==========================  ================  ==============  =====  =====  ======  ==================
    ICGx1_ASAP7_75t_L       1 in 136                     0.406                      0.897             2.274                       1.550             1.550           -0.29  +0.96  +3.47  +42.42                   2
    ICGx2_ASAP7_75t_L       1 in 136                     0.407                      0.897             2.270                       1.553             1.554           -0.30  +0.96  +3.47  +42.42                   2
    ICGx3_ASAP7_75t_L       1 in 136                     0.408                      0.897             2.269                       1.558             1.558           -0.30  +0.96  +3.47  +42.41                   2
    ICGx4_ASAP7_75t_L       1 in 136                     0.409                      0.897             2.272                       1.563             1.564           -0.31  +0.95  +3.46  +42.41                   2
    ICGx5_ASAP7_75t_L       1 in 136                     0.409                      0.898             2.270                       1.566             1.566           -0.31  +0.95  +3.46  +42.41                   2
    ICGx1_ASAP7_75t_L        1 in 56                     0.406                      0.897             2.274                       1.594             1.594           -0.35  +0.89  +3.38  +41.91                   2
    ICGx2_ASAP7_75t_L        1 in 56                     0.407                      0.897             2.270                       1.602             1.603           -0.36  +0.88  +3.37  +41.90                   2
    ICGx3_ASAP7_75t_L        1 in 56                     0.408                      0.897             2.269                       1.611             1.613           -0.37  +0.88  +3.36  +41.89                   2
    ICGx4_ASAP7_75t_L        1 in 56                     0.409                      0.897             2.272                       1.622             1.623           -0.38  +0.86  +3.35  +41.88                   2
    ICGx5_ASAP7_75t_L        1 in 56                     0.409                      0.898             2.270                       1.631             1.631           -0.39  +0.86  +3.34  +41.88                   2
    =================  =============  ========================  =========================  ================  ==========================  ================  ==============  =====  =====  ======  ==================

    Per gated flop: CLK-pin energy 1.259 fJ (Liberty, holding) plus 0.007 fJ of leaf net and leaf driver (the run's storage flops' share), saved on the 0.9926 of cycles with the enable low. The gate costs its CLK pin every cycle (enable low, or high on the 0.0074), its CLK-pin load on the leaf net, its GCLK arc on enabled cycles at N x (0.492 + 1.0) fF, one AND2x2_ASAP7_75t_L for the enable with 1.0 fF of net at the same rate, and the leakage of both.

Release 2.0, the whole map
--------------------------

::

    Run of the release 2.0 sign-off folder: marimba_stc_gated, top marimba_stc, verdict OPEN.

    =======================================  ==========
    figure (report.json)                          value
    =======================================  ==========
    power_mw                                     52.809
    internal_power_mw                            22.915
    switching_power_mw                            4.757
    leakage_power_mw                              1.137
    clock_power_mw                                2.597
    sequential_power_mw                           3.920
    combinational_power_mw                        4.918
    macro_power_mw                               41.375
    clock_slew_ps                                23.797
    period_clk_ns                                 1.000
    workload_ns                              27,131.500
    logic power (power_mw - macro_power_mw)      11.434
    =======================================  ==========

    By unit

    =================  =========  ========  =========  =======  ==============  ==========
    group              instances  internal  switching  leakage  sign-off adder  total (mW)
    =================  =========  ========  =========  =======  ==============  ==========
    bank 0 queue           1,790     0.271      0.229    0.003                       0.504
    bank 0 rest            1,568     0.261      0.149    0.003                       0.413
    bank 1 queue           1,540     0.284      0.217    0.003                       0.504
    bank 1 rest            1,683     0.272      0.197    0.005                       0.474
    bank 2 queue           1,865     0.292      0.218    0.003                       0.513
    bank 2 rest            1,516     0.267      0.159    0.004                       0.430
    bank 3 queue           1,921     0.294      0.212    0.004                       0.510
    bank 3 rest            1,498     0.267      0.158    0.004                       0.429
    bank 4 queue           1,729     0.286      0.214    0.003                       0.503
    bank 4 rest            1,499     0.257      0.126    0.003                       0.385
    bank 5 queue           1,655     0.259      0.173    0.002                       0.435
    bank 5 rest            1,520     0.258      0.143    0.003                       0.405
    bank 6 queue           1,711     0.267      0.200    0.003                       0.469
    bank 6 rest            1,585     0.259      0.150    0.003                       0.411
    bank 7 queue           1,894     0.312      0.209    0.004                       0.525
    bank 7 rest            1,537     0.259      0.142    0.004                       0.404
    response               7,324     0.281      0.187    0.027                       0.495
    spill                  2,017     0.153      0.044    0.006                       0.203
    ingress                  655     0.246      0.107    0.001                       0.353
    hub                    2,997     0.503      0.046    0.013                       0.562
    register port            513     0.010      0.000    0.002                       0.012
    clock tree               869     1.042      1.448    0.003                       2.493
    SRAMs                      8    16.313      0.030    1.031          24.000      41.375
    fill, tap and tie    888,704     0.000      0.000    0.000                       0.000
    =================  =========  ========  =========  =======  ==============  ==========
    sum                  929,598    22.915      4.757    1.137          24.000      52.809
    =================  =========  ========  =========  =======  ==============  ==========

    By kind

    =======================  =========  ========  =========  =======  ==============  ==========
    group                    instances  internal  switching  leakage  sign-off adder  total (mW)
    =======================  =========  ========  =========  =======  ==============  ==========
    storage flops                6,128     0.988      0.015    0.018                       1.021
    other flops                  2,522     2.748      0.143    0.008                       2.899
    clock buffers and gates      1,057     1.134      1.460    0.003                       2.597
    hold delay cells             7,725     0.050      0.067    0.003                       0.120
    combinational               23,454     1.682      3.042    0.074                       4.798
    SRAMs                            8    16.313      0.030    1.031          24.000      41.375
    fill, tap and tie          888,704     0.000      0.000    0.000                       0.000
    =======================  =========  ========  =========  =======  ==============  ==========
    sum                        929,598    22.915      4.757    1.137          24.000      52.809
    =======================  =========  ========  =========  =======  ==============  ==========

    Sums against report.json

    =================  ===========  ===========  ==========
    check              groups (mW)  report (mW)  difference
    =================  ===========  ===========  ==========
    internal               22.9151      22.9151    +0.00000
    switching               4.7573       4.7573    +0.00000
    leakage                 1.1369       1.1369    +0.00000
    total with adders      52.8093      52.8093    -0.00000
    total by kind          52.8093      52.8093    -0.00000
    SRAMs with adders      41.3749      41.3749    +0.00000
    =================  ===========  ===========  ==========

    SRAMs: 8 macros, 17.375 mW in instances.tsv (Liberty only), 24.000 mW of sign-off adders (fakeram7_2048x39 3 mW each), macro_power_mw 41.375.

    Flop groups

    ====================  =====  ===========  =============  ================================  ===========================================  ====================  ===================  ============  =======================  =========================
    flop group            flops  clock (MHz)  internal (mW)  internal per flop per cycle (fJ)  Liberty CLK pin, timer's state weights (fJ)  QN toggles per cycle  D toggles per cycle  leaf drivers  leaf net switching (mW)  leaf driver internal (mW)
    ====================  =====  ===========  =============  ================================  ===========================================  ====================  ===================  ============  =======================  =========================
    queue storage         3,920        1,000          0.904                             0.231                                        1.150               0.00631              0.38357           266                    0.019                      0.013
    response storage      1,728        1,000          0.063                             0.037                                        1.207               0.00140              0.04764            98                    0.003                      0.002
    spill storage           416        1,000          0.021                             0.050                                        1.170               0.00000              0.08671           106                    0.000                      0.000
    spill hub storage        64        1,000          0.000                             0.000                                        1.217               0.00000              0.00001             4                    0.000                      0.000
    other flops, clk      2,444        1,000          2.738                             1.120                                        1.206               0.06435              0.06435           231                    0.687                      0.563
    other flops, reg_clk     78          100          0.010                             1.250                                        1.255               0.00000              0.00000             7                    0.003                      0.003
    ====================  =====  ===========  =============  ================================  ===========================================  ====================  ===================  ============  =======================  =========================

    Leaf figures are the switching (the leaf net) and internal power of the cells that drive the flops' clock pins, shared by the count of flop clock pins on each net.

    ============================================================================  =====  =====  ========================
    Liberty, TT, at the run's clock slew                                            VDD    VSS  VDD + VSS (fJ per cycle)
    ============================================================================  =====  =====  ========================
    SDFHx1_ASAP7_75t_L pin CLK, rise + fall, holding (D = Q, SE = 0), at 23.8 ps  0.630  0.629                     1.259
      state D=0 SI=0 QN=1                                                         0.629  0.628                     1.257
      state D=0 SI=1 QN=1                                                         0.631  0.629                     1.260
      state D=1 SI=0 QN=0                                                         0.630  0.630                     1.260
      state D=1 SI=1 QN=0                                                         0.630  0.630                     1.259
    ============================================================================  =====  =====  ========================

    SDFHx1_ASAP7_75t_L CLK pin capacitance 0.4915 fF; nominal voltage 0.7 V.

    Write enables of the storage entries (activity.tcl)

    =================  =======  ==========================  ==================  ================  ==================
    storage            entries  entries with an enable net  enable duty (mean)  cycles per write          duty range
    =================  =======  ==========================  ==================  ================  ==================
    queue storage          112                         109             0.00736          1 in 136  0.00638 to 0.00855
    response storage        32                           0
    spill storage           32                           0
    spill hub storage        4                           0
    =================  =======  ==========================  ==================  ================  ==================

    An entry's enable net is a net that reaches the D logic of at least half of the entry's bits and of no other entry; its duty is min(duty, 1 - duty) of the driver pin's activity, the largest over such nets. The figures are over the whole simulated run, reset and drain included.

    Storage flops' clock load against the logic power, 11.43 mW

    ==========================================================  =====  ==================
    storage flops' clock load                                      mW  of the logic power
    ==========================================================  =====  ==================
    clock pins, Liberty (count x CLK-pin energy x f)            7.716               67.5%
    flop internal, measured (all of it)                         0.988                8.6%
    leaf clock nets (driver switching)                          0.023                0.2%
    leaf drivers' internal and leakage                          0.017                0.2%
    ==========================================================  =====  ==================
    upper bound (measured internal + leaf nets + leaf drivers)  1.028                9.0%
    ==========================================================  =====  ==================

    Minimum group width (energy per cycle; gain = saved - gate cost)

    =================  =============  ========================  =========================  ================  ==========================  ================  ==============  =====  =====  ======  ==================
    clock gate         enable active  CLK pin, enable low (fJ)  CLK pin, enable high (fJ)  CLK pin cap (fF)  gate cost N = 1 (fJ/cycle)  gate cost N = 35  net gain N = 1  N = 2  N = 4  N = 35  N at which it pays
    =================  =============  ========================  =========================  ================  ==========================  ================  ==============  =====  =====  ======  ==================
    ICGx1_ASAP7_75t_L       1 in 136                     0.406                      0.897             2.274                       1.550             1.551           -0.29  +0.96  +3.47  +42.42                   2
    ICGx2_ASAP7_75t_L       1 in 136                     0.407                      0.897             2.270                       1.553             1.554           -0.30  +0.96  +3.47  +42.42                   2
    ICGx3_ASAP7_75t_L       1 in 136                     0.408                      0.897             2.269                       1.558             1.558           -0.30  +0.96  +3.47  +42.41                   2
    ICGx4_ASAP7_75t_L       1 in 136                     0.409                      0.897             2.272                       1.563             1.564           -0.31  +0.95  +3.46  +42.41                   2
    ICGx5_ASAP7_75t_L       1 in 136                     0.409                      0.898             2.270                       1.567             1.567           -0.31  +0.95  +3.46  +42.41                   2
    ICGx1_ASAP7_75t_L        1 in 56                     0.406                      0.897             2.274                       1.594             1.594           -0.35  +0.89  +3.38  +41.91                   2
    ICGx2_ASAP7_75t_L        1 in 56                     0.407                      0.897             2.270                       1.602             1.603           -0.36  +0.88  +3.37  +41.90                   2
    ICGx3_ASAP7_75t_L        1 in 56                     0.408                      0.897             2.269                       1.611             1.613           -0.37  +0.88  +3.36  +41.89                   2
    ICGx4_ASAP7_75t_L        1 in 56                     0.409                      0.897             2.272                       1.622             1.623           -0.38  +0.86  +3.35  +41.88                   2
    ICGx5_ASAP7_75t_L        1 in 56                     0.409                      0.898             2.270                       1.631             1.631           -0.39  +0.86  +3.34  +41.88                   2
    =================  =============  ========================  =========================  ================  ==========================  ================  ==============  =====  =====  ======  ==================

    Per gated flop: CLK-pin energy 1.259 fJ (Liberty, holding) plus 0.007 fJ of leaf net and leaf driver (the run's storage flops' share), saved on the 0.9926 of cycles with the enable low. The gate costs its CLK pin every cycle (enable low, or high on the 0.0074), its CLK-pin load on the leaf net, its GCLK arc on enabled cycles at N x (0.492 + 1.0) fF, one AND2x2_ASAP7_75t_L for the enable with 1.0 fF of net at the same rate, and the leakage of both.
