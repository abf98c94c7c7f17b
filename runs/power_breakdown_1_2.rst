Power breakdown of run release_1_2_record
=========================================

Written by scripts/power_breakdown.py from the sign-off reports and stage layouts of the run.

pbuf_sw
-------

Sign-off gives 26.678 mW, and the 102411 rows of its instance table add up to 14.678 mW and the fixed SRAM figures to 12.000 mW. Its own groups are clock 0.286, sequential 0.684, combinational 2.292 and macro 23.416 mW.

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
     - 0.553
     - 0.130
     - 0.002
     - 0.684
     - 2.6
   * - Clock gates
     - 8
     - 0.011
     - 0.010
     - 0.000
     - 0.021
     - 0.1
   * - Clock tree buffers and inverters
     - 87
     - 0.090
     - 0.173
     - 0.002
     - 0.265
     - 1.0
   * - Other buffers, synthesis
     - 2
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.0
   * - Other buffers, placed
     - 1571
     - 0.262
     - 1.398
     - 0.002
     - 1.662
     - 6.2
   * - Other buffers, cts
     - 7
     - 0.000
     - 0.001
     - 0.000
     - 0.002
     - 0.0
   * - Other buffers, held
     - 10
     - 0.001
     - 0.001
     - 0.000
     - 0.002
     - 0.0
   * - Other buffers, routed
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Other buffers, eco
     - 45
     - 0.003
     - 0.001
     - 0.000
     - 0.004
     - 0.0
   * - Inverters
     - 668
     - 0.014
     - 0.228
     - 0.001
     - 0.242
     - 0.9
   * - Other logic
     - 2692
     - 0.168
     - 0.208
     - 0.002
     - 0.378
     - 1.4
   * - SRAM macros, Liberty
     - 4
     - 10.780
     - 0.121
     - 0.516
     - 11.416
     - 42.8
   * - SRAM macros, fixed figure
     - 4
     -
     -
     -
     - 12.000
     - 45.0
   * - Fill and tap
     - 96199
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 102411
     - 11.882
     - 2.272
     - 0.524
     - 26.678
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
     - 115
     - 0.088
     - 0.000
     - 0.000
     - 0.010
     - 0.000
     - 0.097
     - 51
     - 0.064
   * - u_bank4
     - 690
     - 0.174
     - 0.006
     - 0.000
     - 0.068
     - 5.849
     - 6.097
     - 613
     - 1.255
   * - u_bank5
     - 690
     - 0.154
     - 0.006
     - 0.000
     - 0.063
     - 5.843
     - 6.066
     - 143
     - 0.135
   * - u_bank6
     - 690
     - 0.142
     - 0.005
     - 0.000
     - 0.087
     - 5.860
     - 6.094
     - 163
     - 0.134
   * - u_bank7
     - 688
     - 0.126
     - 0.004
     - 0.000
     - 0.089
     - 5.864
     - 6.084
     - 121
     - 0.074
   * - (fill and tap)
     - 96199
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - (inserted by layout)
     - 1799
     - 0.000
     - 0.265
     - 1.670
     - 0.019
     - 0.000
     - 1.954
     - 0
     - 0.000
   * - (output ports)
     - 1540
     - 0.000
     - 0.000
     - 0.001
     - 0.284
     - 0.000
     - 0.285
     - 708
     - 0.292
   * - Total
     - 102411
     - 0.684
     - 0.286
     - 1.671
     - 0.621
     - 23.416
     - 26.678
     - 1799
     - 1.954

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
     - 0.001
   * - placed, input*
     - port buffering (buffer_ports)
     - 568
     - 0
     - 1.230
   * - placed, load_slew*
     - slew repair (repair_design)
     - 377
     - 0
     - 0.136
   * - placed, output*
     - port buffering (buffer_ports)
     - 514
     - 0
     - 0.216
   * - placed, rebuffer*
     - setup repair at placement (repair_timing)
     - 112
     - 0
     - 0.080
   * - cts, clkbuf*
     - clock tree synthesis
     - 4
     - 4
     - 0.053
   * - cts, clkbuf_leaf*
     - clock tree synthesis
     - 79
     - 79
     - 0.148
   * - cts, clkbuf_sram*
     - SRAM clock buffers of the clock tree stage
     - 4
     - 4
     - 0.064
   * - cts, hold*
     - hold repair after the clock tree (repair_timing)
     - 2
     - 0
     - 0.000
   * - cts, rebuffer*
     - setup repair after the clock tree (repair_timing)
     - 5
     - 0
     - 0.002
   * - held, port_hold*
     - input hold chains of the port hold stage
     - 10
     - 0
     - 0.002
   * - routed, hold*
     - hold repair after global routing (repair_timing)
     - 2
     - 0
     - 0.000
   * - eco, hold*
     - hold repair on extracted wires (repair_timing)
     - 45
     - 0
     - 0.004
   * - Total
     -
     - 1724
     - 87
     - 1.936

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
   * - held: input hold chains of the port hold stage
     - 10
     - 0
     - 0
     - 4
     - 0
     - 0
     - 0
     - 6
     - 0
     - 0
     - 0
     - 10
   * - routed: hold repair after global routing (repair_timing)
     - 2
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - eco: hold repair on extracted wires (repair_timing)
     - 45
     - 0
     - 0
     - 36
     - 0
     - 0
     - 0
     - 9
     - 0
     - 0
     - 9
     - 0
   * - Total
     - 59
     - 0
     - 2
     - 42
     - 0
     - 0
     - 0
     - 15
     - 0
     - 0
     - 9
     - 12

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
     - 0.025
     - 0.129
     - 3.000
     - 5.849
     - 0.330
     - 0.444
     - 2e+09
   * - u_bank5.u_sram.u_macro
     - fakeram_256x128
     - 2.695
     - 0.019
     - 0.129
     - 3.000
     - 5.843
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
     - 0.041
     - 0.129
     - 3.000
     - 5.864
     - 0.203
     - 0.555
     - 2e+09

Cells inserted by the layout with no known cause: 0. Unnamed cells that feed no named cell or output port: 0.

jessamine_pbuf
--------------

Sign-off gives 62.223 mW, and the 558483 rows of its instance table add up to 21.545 mW, the fixed SRAM figures to 14.000 mW and the partition's own run to 26.678 mW. Its own groups are clock 2.347, sequential 6.372, combinational 6.577 and macro 46.926 mW.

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
     - 5.802
     - 0.565
     - 0.005
     - 6.372
     - 10.2
   * - Clock gates
     - 116
     - 0.114
     - 0.045
     - 0.005
     - 0.164
     - 0.3
   * - Clock tree buffers and inverters
     - 491
     - 0.727
     - 1.444
     - 0.012
     - 2.183
     - 3.5
   * - Other buffers, synthesis
     - 10
     - 0.001
     - 0.001
     - 0.000
     - 0.002
     - 0.0
   * - Other buffers, placed
     - 7485
     - 1.228
     - 2.534
     - 0.007
     - 3.769
     - 6.1
   * - Other buffers, cts
     - 651
     - 0.165
     - 0.108
     - 0.000
     - 0.274
     - 0.4
   * - Other buffers, held
     - 1009
     - 0.210
     - 0.177
     - 0.000
     - 0.388
     - 0.6
   * - Other buffers, routed
     - 6
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Other buffers, eco
     - 917
     - 0.055
     - 0.016
     - 0.000
     - 0.071
     - 0.1
   * - Inverters
     - 4508
     - 0.103
     - 0.782
     - 0.002
     - 0.886
     - 1.4
   * - Other logic
     - 11060
     - 0.560
     - 0.618
     - 0.009
     - 1.187
     - 1.9
   * - SRAM macros, Liberty
     - 6
     - 5.338
     - 0.137
     - 0.773
     - 6.249
     - 10.0
   * - SRAM macros, fixed figure
     - 6
     -
     -
     -
     - 14.000
     - 22.5
   * - Partition u_sw, its own run
     - 1
     -
     -
     -
     - 26.678
     - 42.9
   * - Fill and tap
     - 523641
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 558483
     - 14.304
     - 6.428
     - 0.813
     - 62.223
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
     - 45
     - 0.016
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.021
     - 8
     - 0.026
   * - gen_arb[1].u_arb
     - 40
     - 0.017
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.022
     - 7
     - 0.009
   * - gen_arb[2].u_arb
     - 43
     - 0.017
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.023
     - 8
     - 0.017
   * - gen_arb[3].u_arb
     - 39
     - 0.017
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.023
     - 10
     - 0.017
   * - gen_arb[4].u_arb
     - 42
     - 0.018
     - 0.000
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.025
     - 17
     - 0.062
   * - gen_arb[5].u_arb
     - 41
     - 0.016
     - 0.000
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.023
     - 21
     - 0.062
   * - gen_arb[6].u_arb
     - 38
     - 0.016
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.022
     - 13
     - 0.011
   * - gen_arb[7].u_arb
     - 42
     - 0.016
     - 0.000
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.023
     - 3
     - 0.002
   * - gen_port[0].u_port
     - 2127
     - 0.813
     - 0.000
     - 0.000
     - 0.267
     - 0.000
     - 0.000
     - 1.079
     - 764
     - 0.668
   * - gen_port[0].u_port.gen_slot[0]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.062
     - 695
     - 0.414
   * - gen_port[0].u_port.gen_slot[1]
     - 147
     - 0.059
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 22
     - 0.012
   * - gen_port[0].u_port.gen_slot[2]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.062
     - 21
     - 0.012
   * - gen_port[0].u_port.gen_slot[3]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.062
     - 119
     - 0.043
   * - gen_port[0].u_port.gen_slot[4]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 131
     - 0.022
   * - gen_port[0].u_port.gen_slot[5]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.062
     - 27
     - 0.012
   * - gen_port[0].u_port.u_tcache
     - 255
     - 0.024
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.030
     - 15
     - 0.019
   * - gen_port[0].u_port.u_tcache.gen_entry[0]
     - 26
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 17
     - 0.020
   * - gen_port[0].u_port.u_tcache.gen_entry[10]
     - 21
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 3
     - 0.022
   * - gen_port[0].u_port.u_tcache.gen_entry[11]
     - 21
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 3
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[12]
     - 22
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 7
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[13]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[14]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[15]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[1]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 4
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[2]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[3]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 6
     - 0.001
   * - gen_port[0].u_port.u_tcache.gen_entry[4]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[5]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[6]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[7]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[8]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[9]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2
     - 0.000
   * - gen_port[1].u_port
     - 2378
     - 0.791
     - 0.000
     - 0.000
     - 0.279
     - 0.000
     - 0.000
     - 1.070
     - 729
     - 0.379
   * - gen_port[1].u_port.gen_slot[0]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 783
     - 0.325
   * - gen_port[1].u_port.gen_slot[1]
     - 147
     - 0.059
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 43
     - 0.016
   * - gen_port[1].u_port.gen_slot[2]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 57
     - 0.014
   * - gen_port[1].u_port.gen_slot[3]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 41
     - 0.014
   * - gen_port[1].u_port.gen_slot[4]
     - 147
     - 0.059
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.061
     - 40
     - 0.015
   * - gen_port[1].u_port.gen_slot[5]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 55
     - 0.014
   * - gen_port[1].u_port.u_tcache
     - 233
     - 0.026
     - 0.000
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.032
     - 11
     - 0.002
   * - gen_port[1].u_port.u_tcache.gen_entry[0]
     - 27
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 19
     - 0.025
   * - gen_port[1].u_port.u_tcache.gen_entry[10]
     - 22
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 5
     - 0.020
   * - gen_port[1].u_port.u_tcache.gen_entry[11]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[12]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 10
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[13]
     - 21
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[14]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[15]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[1]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[2]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[3]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[4]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[5]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[6]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[7]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 5
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[8]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 17
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[9]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port
     - 1907
     - 0.823
     - 0.000
     - 0.000
     - 0.171
     - 0.000
     - 0.000
     - 0.995
     - 864
     - 0.479
   * - gen_port[2].u_port.gen_slot[0]
     - 148
     - 0.060
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 580
     - 0.327
   * - gen_port[2].u_port.gen_slot[1]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 34
     - 0.019
   * - gen_port[2].u_port.gen_slot[2]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 15
     - 0.011
   * - gen_port[2].u_port.gen_slot[3]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 16
     - 0.011
   * - gen_port[2].u_port.gen_slot[4]
     - 147
     - 0.059
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 21
     - 0.012
   * - gen_port[2].u_port.gen_slot[5]
     - 147
     - 0.060
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.061
     - 15
     - 0.010
   * - gen_port[2].u_port.u_tcache
     - 232
     - 0.025
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.031
     - 13
     - 0.004
   * - gen_port[2].u_port.u_tcache.gen_entry[0]
     - 26
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 15
     - 0.024
   * - gen_port[2].u_port.u_tcache.gen_entry[10]
     - 22
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2
     - 0.023
   * - gen_port[2].u_port.u_tcache.gen_entry[11]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[12]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[13]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[14]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[15]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[1]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[2]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[3]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[4]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[5]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[6]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[7]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[8]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[9]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port
     - 1951
     - 0.802
     - 0.000
     - 0.000
     - 0.177
     - 0.000
     - 0.000
     - 0.979
     - 636
     - 0.320
   * - gen_port[3].u_port.gen_slot[0]
     - 147
     - 0.060
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.063
     - 498
     - 0.317
   * - gen_port[3].u_port.gen_slot[1]
     - 147
     - 0.059
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 54
     - 0.030
   * - gen_port[3].u_port.gen_slot[2]
     - 147
     - 0.060
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.063
     - 34
     - 0.014
   * - gen_port[3].u_port.gen_slot[3]
     - 147
     - 0.060
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.063
     - 20
     - 0.011
   * - gen_port[3].u_port.gen_slot[4]
     - 147
     - 0.059
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 17
     - 0.012
   * - gen_port[3].u_port.gen_slot[5]
     - 147
     - 0.060
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.063
     - 26
     - 0.011
   * - gen_port[3].u_port.u_tcache
     - 240
     - 0.024
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.030
     - 8
     - 0.001
   * - gen_port[3].u_port.u_tcache.gen_entry[0]
     - 26
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 14
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[10]
     - 28
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 7
     - 0.020
   * - gen_port[3].u_port.u_tcache.gen_entry[11]
     - 21
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 2
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[12]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 5
     - 0.023
   * - gen_port[3].u_port.u_tcache.gen_entry[13]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[14]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 3
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[15]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[1]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[2]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[3]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[4]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[5]
     - 20
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[6]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[7]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[8]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[9]
     - 19
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - u_alloc
     - 1854
     - 0.272
     - 0.004
     - 0.000
     - 0.052
     - 0.000
     - 0.000
     - 0.328
     - 185
     - 0.053
   * - u_apb
     - 296
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.011
     - 122
     - 0.009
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
     - 951
     - 0.256
     - 0.010
     - 0.000
     - 0.207
     - 4.061
     - 0.000
     - 4.533
     - 1248
     - 1.010
   * - u_bank1
     - 713
     - 0.250
     - 0.010
     - 0.000
     - 0.096
     - 4.083
     - 0.000
     - 4.438
     - 438
     - 0.224
   * - u_bank2
     - 691
     - 0.195
     - 0.010
     - 0.000
     - 0.079
     - 4.079
     - 0.000
     - 4.363
     - 296
     - 0.245
   * - u_bank3
     - 691
     - 0.188
     - 0.011
     - 0.000
     - 0.072
     - 4.099
     - 0.000
     - 4.370
     - 184
     - 0.142
   * - u_clamp_p0
     - 133
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 10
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
     - 0.067
     - 0.000
     - 0.000
     - 0.068
     - 7
     - 0.000
   * - u_clamp_p3
     - 131
     - 0.001
     - 0.000
     - 0.000
     - 0.095
     - 0.000
     - 0.000
     - 0.096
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
     - 4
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
     - 3
     - 0.017
   * - u_power_seq
     - 61
     - 0.018
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.018
     - 4
     - 0.000
   * - u_regs
     - 293
     - 0.061
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.062
     - 27
     - 0.001
   * - u_regs.gen_count[0]
     - 212
     - 0.035
     - 0.002
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.041
     - 23
     - 0.017
   * - u_regs.gen_count[1]
     - 202
     - 0.033
     - 0.002
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.039
     - 14
     - 0.020
   * - u_regs.gen_count[2]
     - 196
     - 0.034
     - 0.002
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.040
     - 19
     - 0.017
   * - u_regs.gen_count[3]
     - 210
     - 0.033
     - 0.002
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.040
     - 14
     - 0.020
   * - u_regs.gen_count[4]
     - 196
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 14
     - 0.001
   * - u_regs.gen_count[5]
     - 193
     - 0.001
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.002
     - 15
     - 0.011
   * - u_regs.gen_count[6]
     - 198
     - 0.001
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.002
     - 11
     - 0.001
   * - u_regs.gen_count[7]
     - 204
     - 0.001
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.002
     - 9
     - 0.001
   * - u_regs.gen_count[8]
     - 198
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 10
     - 0.000
   * - u_sw
     - 286
     - 0.000
     - 0.000
     - 0.000
     - 0.259
     - 0.000
     - 26.678
     - 26.936
     - 822
     - 0.775
   * - u_sw_clock_gate
     - 2
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 6
     - 0.032
   * - u_walk
     - 725
     - 0.072
     - 0.014
     - 0.000
     - 0.038
     - 3.926
     - 0.000
     - 4.050
     - 80
     - 0.020
   * - (fill and tap)
     - 523641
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
     - 10913
     - 0.000
     - 2.183
     - 4.502
     - 0.070
     - 0.000
     - 0.000
     - 6.755
     - 0
     - 0.000
   * - (output ports)
     - 542
     - 0.000
     - 0.000
     - 0.002
     - 0.038
     - 0.000
     - 0.000
     - 0.040
     - 676
     - 0.185
   * - Total
     - 558483
     - 6.372
     - 2.347
     - 4.504
     - 2.074
     - 20.249
     - 26.678
     - 62.223
     - 10913
     - 6.755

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
     - 0.002
   * - placed, input*
     - port buffering (buffer_ports)
     - 646
     - 0
     - 0.395
   * - placed, load_slew*
     - slew repair (repair_design)
     - 3794
     - 0
     - 2.244
   * - placed, max_length*
     - wire length repair (repair_design)
     - 1361
     - 0
     - 0.418
   * - placed, output*
     - port buffering (buffer_ports)
     - 575
     - 0
     - 0.155
   * - placed, rebuffer*
     - setup repair at placement (repair_timing)
     - 1109
     - 0
     - 0.557
   * - cts, clkbuf*
     - clock tree synthesis
     - 37
     - 37
     - 0.267
   * - cts, clkbuf_leaf*
     - clock tree synthesis
     - 454
     - 454
     - 1.917
   * - cts, hold*
     - hold repair after the clock tree (repair_timing)
     - 644
     - 0
     - 0.271
   * - cts, load_slew*
     - slew repair (repair_design)
     - 7
     - 0
     - 0.003
   * - held, port_hold*
     - input hold chains of the port hold stage
     - 1009
     - 0
     - 0.388
   * - routed, hold*
     - hold repair after global routing (repair_timing)
     - 6
     - 0
     - 0.000
   * - eco, hold*
     - hold repair on extracted wires (repair_timing)
     - 917
     - 0
     - 0.071
   * - Total
     -
     - 10569
     - 491
     - 6.687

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
     - 644
     - 0
     - 619
     - 25
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 621
   * - held: input hold chains of the port hold stage
     - 1009
     - 0
     - 959
     - 1
     - 0
     - 0
     - 0
     - 49
     - 0
     - 0
     - 0
     - 1009
   * - routed: hold repair after global routing (repair_timing)
     - 6
     - 0
     - 0
     - 6
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - eco: hold repair on extracted wires (repair_timing)
     - 917
     - 1
     - 24
     - 883
     - 0
     - 0
     - 0
     - 1
     - 8
     - 0
     - 0
     - 4
   * - Total
     - 2576
     - 1
     - 1602
     - 915
     - 0
     - 0
     - 0
     - 50
     - 8
     - 0
     - 0
     - 1634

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
     - 0.918
     - 0.015
     - 0.129
     - 3.000
     - 4.061
     - 0.339
     - 0.361
     - 6.783e+08
   * - u_bank1.u_sram.u_macro
     - fakeram_256x128
     - 0.918
     - 0.036
     - 0.129
     - 3.000
     - 4.083
     - 0.339
     - 0.361
     - 6.783e+08
   * - u_bank2.u_sram.u_macro
     - fakeram_256x128
     - 0.918
     - 0.033
     - 0.129
     - 3.000
     - 4.079
     - 0.339
     - 0.361
     - 6.783e+08
   * - u_bank3.u_sram.u_macro
     - fakeram_256x128
     - 0.918
     - 0.052
     - 0.129
     - 3.000
     - 4.099
     - 0.339
     - 0.361
     - 6.783e+08
   * - u_walk.u_table_a.u_macro
     - fakeram7_256x32
     - 0.976
     - 0.001
     - 0.129
     - 1.000
     - 2.105
     - 0.360
     - 0.190
     - 7.198e+08
   * - u_walk.u_table_b.u_macro
     - fakeram7_256x32
     - 0.691
     - 0.001
     - 0.129
     - 1.000
     - 1.821
     - 0.254
     - 0.190
     - 5.078e+08

Cells inserted by the layout with no known cause: 0. Unnamed cells that feed no named cell or output port: 0.

