Power breakdown of run eco1_record
==================================

Written by scripts/power_breakdown.py from the sign-off reports and stage layouts of the run.

pbuf_sw
-------

Sign-off gives 28.461 mW, and the 101027 rows of its instance table add up to 16.461 mW and the fixed SRAM figures to 12.000 mW. Its own groups are clock 0.696, sequential 1.509, combinational 2.850 and macro 23.407 mW.

Power by group
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - Registers
     - 1116
     - 1.440
     - 0.066
     - 0.003
     - 1.509
     - 5.3
   * - Clock gates
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Clock tree buffers and inverters
     - 84
     - 0.236
     - 0.459
     - 0.001
     - 0.696
     - 2.4
   * - Other buffers, synthesis
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Other buffers, placed
     - 1680
     - 0.314
     - 1.686
     - 0.003
     - 2.003
     - 7.0
   * - Other buffers, held
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Other buffers, eco
     - 340
     - 0.025
     - 0.015
     - 0.000
     - 0.041
     - 0.1
   * - Inverters
     - 1577
     - 0.024
     - 0.364
     - 0.001
     - 0.389
     - 1.4
   * - Other logic
     - 3241
     - 0.193
     - 0.221
     - 0.003
     - 0.417
     - 1.5
   * - SRAM macros, Liberty
     - 4
     - 10.780
     - 0.111
     - 0.516
     - 11.407
     - 40.1
   * - SRAM macros, fixed figure
     - 4
     -
     -
     -
     - 12.000
     - 42.2
   * - Fill and tap
     - 92981
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 101027
     - 13.011
     - 2.923
     - 0.527
     - 28.461
     - 100.0

Power by unit
~~~~~~~~~~~~~

Synthesized cells without hierarchy in their name count in the unit of the nearest named cell or output port that they feed. Cells that the layout inserted stand under their own heading, and the last two columns share them out by the same rule.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers (mW)
     - Clock (mW)
     - Buffers (mW)
     - Logic (mW)
     - SRAM (mW)
     - Total (mW)
     - Layout cells feeding it
     - Their power (mW)
   * - pbuf_sw (top module)
     - 98
     - 0.088
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.092
     - 70
     - 0.179
   * - u_bank4
     - 1053
     - 0.358
     - 0.000
     - 0.000
     - 0.132
     - 5.847
     - 6.337
     - 631
     - 1.114
   * - u_bank5
     - 1070
     - 0.353
     - 0.000
     - 0.000
     - 0.127
     - 5.841
     - 6.320
     - 426
     - 0.628
   * - u_bank6
     - 1046
     - 0.357
     - 0.000
     - 0.000
     - 0.096
     - 5.860
     - 6.313
     - 356
     - 0.417
   * - u_bank7
     - 1014
     - 0.353
     - 0.000
     - 0.000
     - 0.077
     - 5.858
     - 6.289
     - 299
     - 0.205
   * - (fill and tap)
     - 92981
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - (inserted by layout)
     - 2654
     - 0.000
     - 0.696
     - 2.044
     - 0.127
     - 0.000
     - 2.867
     - 0
     - 0.000
   * - (output ports)
     - 1111
     - 0.000
     - 0.000
     - 0.000
     - 0.242
     - 0.000
     - 0.243
     - 872
     - 0.324
   * - Total
     - 101027
     - 1.509
     - 0.696
     - 2.044
     - 0.806
     - 23.407
     - 28.461
     - 2654
     - 2.867

Buffers by inserting stage and cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage and name family
     - Cause
     - Buffers
     - On clock nets
     - Total (mW)
   * - synthesis, _N_ names
     - synthesis
     - 2
     - 0
     - 0.000
   * - placed, input*
     - port buffering (buffer_ports)
     - 376
     - 0
     - 0.746
   * - placed, load_slew*
     - slew repair (repair_design)
     - 46
     - 0
     - 0.107
   * - placed, output*
     - port buffering (buffer_ports)
     - 514
     - 0
     - 0.213
   * - placed, rebuffer*
     - setup repair at placement (repair_timing)
     - 240
     - 0
     - 0.297
   * - placed, rebuffer*
     - timing-driven global placement (repair_design, kept)
     - 504
     - 0
     - 0.640
   * - cts, clkbuf*
     - clock tree synthesis
     - 6
     - 6
     - 0.105
   * - cts, clkbuf_leaf*
     - clock tree synthesis
     - 74
     - 74
     - 0.531
   * - cts, clkbuf_sram*
     - SRAM clock buffers of the clock tree stage
     - 4
     - 4
     - 0.060
   * - held, port_hold*
     - input hold chains of the port hold stage
     - 2
     - 0
     - 0.000
   * - eco, hold*
     - hold repair on extracted wires (repair_timing)
     - 340
     - 0
     - 0.041
   * - Total
     -
     - 2108
     - 84
     - 2.740

Hold buffers by the loads they reach through buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each net is followed back from its loads through buffers. A buffer whose loads are of several kinds is counted once, under several kinds.

.. list-table::
   :header-rows: 1

   * - Stage and cause
     - Buffers
     - SRAM inputs
     - Flop D
     - Flop SI
     - Flop other pins
     - Partition inputs
     - Output ports
     - Logic
     - Several kinds
     - No load
     - Reach an SRAM input through logic
     - Fed from an input port
   * - held: input hold chains of the port hold stage
     - 2
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
   * - eco: hold repair on extracted wires (repair_timing)
     - 340
     - 70
     - 3
     - 30
     - 0
     - 0
     - 0
     - 237
     - 0
     - 0
     - 237
     - 0
   * - Total
     - 342
     - 70
     - 3
     - 32
     - 0
     - 0
     - 0
     - 237
     - 0
     - 0
     - 237
     - 2

SRAM macros
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Fixed (mW)
     - Total (mW)
     - ce_in duty
     - we_in duty
     - clk transitions (1/s)
   * - u_bank4.u_sram.u_macro
     - fakeram_256x128
     - 2.695
     - 0.023
     - 0.129
     - 3.000
     - 5.847
     - 0.330
     - 0.444
     - 2e+09
   * - u_bank5.u_sram.u_macro
     - fakeram_256x128
     - 2.695
     - 0.017
     - 0.129
     - 3.000
     - 5.841
     - 0.276
     - 0.544
     - 2e+09
   * - u_bank6.u_sram.u_macro
     - fakeram_256x128
     - 2.695
     - 0.037
     - 0.129
     - 3.000
     - 5.860
     - 0.234
     - 0.469
     - 2e+09
   * - u_bank7.u_sram.u_macro
     - fakeram_256x128
     - 2.694
     - 0.035
     - 0.129
     - 3.000
     - 5.858
     - 0.203
     - 0.555
     - 2e+09

Cells inserted by the layout with no known cause: 0. Unnamed cells that feed no named cell or output port: 0.

jessamine_pbuf
--------------

Sign-off gives 83.747 mW, and the 540899 rows of its instance table add up to 41.286 mW, the fixed SRAM figures to 14.000 mW and the partition's own run to 28.461 mW. Its own groups are clock 4.926, sequential 11.244, combinational 7.747 and macro 59.830 mW.

Power by group
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - Registers
     - 8582
     - 10.889
     - 0.353
     - 0.003
     - 11.244
     - 13.4
   * - Clock gates
     - 1
     - 0.002
     - 0.004
     - 0.000
     - 0.006
     - 0.0
   * - Clock tree buffers and inverters
     - 631
     - 1.839
     - 3.072
     - 0.008
     - 4.920
     - 5.9
   * - Other buffers, synthesis
     - 10
     - 0.001
     - 0.001
     - 0.000
     - 0.001
     - 0.0
   * - Other buffers, placed
     - 14676
     - 1.854
     - 3.647
     - 0.005
     - 5.506
     - 6.6
   * - Other buffers, cts
     - 226
     - 0.038
     - 0.041
     - 0.000
     - 0.079
     - 0.1
   * - Other buffers, held
     - 622
     - 0.130
     - 0.189
     - 0.000
     - 0.319
     - 0.4
   * - Other buffers, eco
     - 104
     - 0.005
     - 0.002
     - 0.000
     - 0.006
     - 0.0
   * - Inverters
     - 9013
     - 0.088
     - 0.395
     - 0.001
     - 0.484
     - 0.6
   * - Other logic
     - 16728
     - 0.755
     - 0.589
     - 0.007
     - 1.351
     - 1.6
   * - SRAM macros, Liberty
     - 6
     - 16.178
     - 0.417
     - 0.773
     - 17.368
     - 20.7
   * - SRAM macros, fixed figure
     - 6
     -
     -
     -
     - 14.000
     - 16.7
   * - Partition u_sw, its own run
     - 1
     -
     -
     -
     - 28.461
     - 34.0
   * - Fill and tap
     - 490299
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 540899
     - 31.779
     - 8.709
     - 0.798
     - 83.747
     - 100.0

Power by unit
~~~~~~~~~~~~~

Synthesized cells without hierarchy in their name count in the unit of the nearest named cell or output port that they feed. Cells that the layout inserted stand under their own heading, and the last two columns share them out by the same rule.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers (mW)
     - Clock (mW)
     - Buffers (mW)
     - Logic (mW)
     - SRAM (mW)
     - Partition (mW)
     - Total (mW)
     - Layout cells feeding it
     - Their power (mW)
   * - gen_arb[0].u_arb
     - 38
     - 0.015
     - 0.000
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.019
     - 31
     - 0.072
   * - gen_arb[1].u_arb
     - 44
     - 0.015
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.019
     - 12
     - 0.016
   * - gen_arb[2].u_arb
     - 40
     - 0.015
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.019
     - 14
     - 0.035
   * - gen_arb[3].u_arb
     - 37
     - 0.015
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.019
     - 14
     - 0.009
   * - gen_arb[4].u_arb
     - 38
     - 0.015
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.019
     - 34
     - 0.102
   * - gen_arb[5].u_arb
     - 40
     - 0.016
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.021
     - 19
     - 0.024
   * - gen_arb[6].u_arb
     - 40
     - 0.015
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.019
     - 18
     - 0.025
   * - gen_arb[7].u_arb
     - 38
     - 0.015
     - 0.000
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.018
     - 19
     - 0.006
   * - gen_port[0].u_port
     - 4555
     - 1.862
     - 0.000
     - 0.000
     - 0.255
     - 0.000
     - 0.000
     - 2.117
     - 2128
     - 1.973
   * - gen_port[0].u_port.u_tcache
     - 1065
     - 0.340
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.346
     - 286
     - 0.275
   * - gen_port[1].u_port
     - 4532
     - 1.816
     - 0.000
     - 0.000
     - 0.258
     - 0.000
     - 0.000
     - 2.074
     - 1926
     - 1.200
   * - gen_port[1].u_port.u_tcache
     - 1066
     - 0.339
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.344
     - 168
     - 0.184
   * - gen_port[2].u_port
     - 4515
     - 1.820
     - 0.000
     - 0.000
     - 0.231
     - 0.000
     - 0.000
     - 2.051
     - 1729
     - 1.121
   * - gen_port[2].u_port.u_tcache
     - 1069
     - 0.339
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.345
     - 191
     - 0.071
   * - gen_port[3].u_port
     - 4491
     - 1.816
     - 0.000
     - 0.000
     - 0.215
     - 0.000
     - 0.000
     - 2.031
     - 1814
     - 1.255
   * - gen_port[3].u_port.u_tcache
     - 1068
     - 0.339
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.344
     - 168
     - 0.110
   * - u_alloc
     - 1873
     - 0.419
     - 0.000
     - 0.000
     - 0.041
     - 0.000
     - 0.000
     - 0.460
     - 546
     - 0.238
   * - u_apb
     - 296
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.011
     - 170
     - 0.008
   * - u_apb_reset
     - 9
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 1
     - 0.000
   * - u_bank0
     - 1057
     - 0.358
     - 0.000
     - 0.000
     - 0.116
     - 5.926
     - 0.000
     - 6.400
     - 1492
     - 0.993
   * - u_bank1
     - 1013
     - 0.357
     - 0.000
     - 0.000
     - 0.106
     - 5.936
     - 0.000
     - 6.398
     - 1225
     - 0.633
   * - u_bank2
     - 1036
     - 0.357
     - 0.000
     - 0.000
     - 0.096
     - 5.945
     - 0.000
     - 6.398
     - 1101
     - 0.605
   * - u_bank3
     - 1002
     - 0.356
     - 0.000
     - 0.000
     - 0.079
     - 5.898
     - 0.000
     - 6.333
     - 656
     - 0.362
   * - u_clamp_p0
     - 133
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 17
     - 0.000
   * - u_clamp_p1
     - 131
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 11
     - 0.000
   * - u_clamp_p2
     - 131
     - 0.001
     - 0.000
     - 0.000
     - 0.075
     - 0.000
     - 0.000
     - 0.076
     - 12
     - 0.000
   * - u_clamp_p3
     - 131
     - 0.001
     - 0.000
     - 0.000
     - 0.058
     - 0.000
     - 0.000
     - 0.059
     - 9
     - 0.000
   * - u_clamp_scan
     - 4
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2
     - 0.000
   * - u_core_reset
     - 8
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.005
     - 7
     - 0.013
   * - u_power_seq
     - 61
     - 0.015
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.015
     - 12
     - 0.001
   * - u_regs
     - 2105
     - 0.417
     - 0.000
     - 0.000
     - 0.018
     - 0.000
     - 0.000
     - 0.435
     - 450
     - 0.153
   * - u_sw
     - 327
     - 0.000
     - 0.000
     - 0.000
     - 0.065
     - 0.000
     - 28.461
     - 28.526
     - 1349
     - 1.005
   * - u_sw_clock_gate
     - 2
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 8
     - 0.041
   * - u_walk
     - 692
     - 0.154
     - 0.000
     - 0.000
     - 0.025
     - 7.664
     - 0.000
     - 7.843
     - 230
     - 0.080
   * - (fill and tap)
     - 490299
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - (inserted by layout)
     - 17373
     - 0.000
     - 4.920
     - 5.911
     - 0.112
     - 0.000
     - 0.000
     - 10.943
     - 0
     - 0.000
   * - (output ports)
     - 540
     - 0.000
     - 0.000
     - 0.001
     - 0.031
     - 0.000
     - 0.000
     - 0.032
     - 1504
     - 0.331
   * - Total
     - 540899
     - 11.244
     - 4.926
     - 5.912
     - 1.835
     - 31.368
     - 28.461
     - 83.747
     - 17373
     - 10.943

Buffers by inserting stage and cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage and name family
     - Cause
     - Buffers
     - On clock nets
     - Total (mW)
   * - synthesis, _N_ names
     - synthesis
     - 10
     - 0
     - 0.001
   * - placed, input*
     - port buffering (buffer_ports)
     - 137
     - 0
     - 0.038
   * - placed, load_slew*
     - slew repair (repair_design)
     - 23
     - 0
     - 0.008
   * - placed, max_length*
     - wire length repair (repair_design)
     - 53
     - 0
     - 0.020
   * - placed, output*
     - port buffering (buffer_ports)
     - 575
     - 0
     - 0.162
   * - placed, rebuffer*
     - setup repair at placement (repair_timing)
     - 2651
     - 0
     - 1.314
   * - placed, rebuffer*
     - timing-driven global placement (repair_design, kept)
     - 11237
     - 0
     - 3.964
   * - cts, clkbuf*
     - clock tree synthesis
     - 23
     - 23
     - 0.553
   * - cts, clkbuf_leaf*
     - clock tree synthesis
     - 602
     - 602
     - 4.279
   * - cts, clkbuf_sram*
     - SRAM clock buffers of the clock tree stage
     - 6
     - 6
     - 0.089
   * - cts, hold*
     - hold repair after the clock tree (repair_timing)
     - 150
     - 0
     - 0.044
   * - cts, rebuffer*
     - setup repair after the clock tree (repair_timing)
     - 76
     - 0
     - 0.035
   * - held, port_hold*
     - input hold chains of the port hold stage
     - 622
     - 0
     - 0.319
   * - eco, hold*
     - hold repair on extracted wires (repair_timing)
     - 104
     - 0
     - 0.006
   * - Total
     -
     - 16269
     - 631
     - 10.832

Hold buffers by the loads they reach through buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each net is followed back from its loads through buffers. A buffer whose loads are of several kinds is counted once, under several kinds.

.. list-table::
   :header-rows: 1

   * - Stage and cause
     - Buffers
     - SRAM inputs
     - Flop D
     - Flop SI
     - Flop other pins
     - Partition inputs
     - Output ports
     - Logic
     - Several kinds
     - No load
     - Reach an SRAM input through logic
     - Fed from an input port
   * - cts: hold repair after the clock tree (repair_timing)
     - 150
     - 0
     - 46
     - 1
     - 0
     - 0
     - 0
     - 103
     - 0
     - 0
     - 0
     - 103
   * - held: input hold chains of the port hold stage
     - 622
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 621
     - 0
     - 0
     - 0
     - 622
   * - eco: hold repair on extracted wires (repair_timing)
     - 104
     - 0
     - 0
     - 104
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 876
     - 0
     - 46
     - 106
     - 0
     - 0
     - 0
     - 724
     - 0
     - 0
     - 0
     - 725

SRAM macros
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Fixed (mW)
     - Total (mW)
     - ce_in duty
     - we_in duty
     - clk transitions (1/s)
   * - u_bank0.u_sram.u_macro
     - fakeram_256x128
     - 2.696
     - 0.102
     - 0.129
     - 3.000
     - 5.926
     - 0.339
     - 0.361
     - 2e+09
   * - u_bank1.u_sram.u_macro
     - fakeram_256x128
     - 2.696
     - 0.111
     - 0.129
     - 3.000
     - 5.936
     - 0.339
     - 0.361
     - 2e+09
   * - u_bank2.u_sram.u_macro
     - fakeram_256x128
     - 2.696
     - 0.120
     - 0.129
     - 3.000
     - 5.945
     - 0.339
     - 0.361
     - 2e+09
   * - u_bank3.u_sram.u_macro
     - fakeram_256x128
     - 2.696
     - 0.073
     - 0.129
     - 3.000
     - 5.898
     - 0.339
     - 0.361
     - 2e+09
   * - u_walk.u_table_a.u_macro
     - fakeram7_256x32
     - 2.698
     - 0.005
     - 0.129
     - 1.000
     - 3.831
     - 0.360
     - 0.190
     - 2e+09
   * - u_walk.u_table_b.u_macro
     - fakeram7_256x32
     - 2.698
     - 0.005
     - 0.129
     - 1.000
     - 3.832
     - 0.254
     - 0.190
     - 2e+09

Cells inserted by the layout with no known cause: 0. Unnamed cells that feed no named cell or output port: 0.

