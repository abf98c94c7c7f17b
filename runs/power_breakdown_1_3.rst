Power breakdown of run release_1_3_record
=========================================

Written by scripts/power_breakdown.py from the sign-off reports and stage layouts of the run.

pbuf_sw
-------

Sign-off gives 31.782 mW, and the 102913 rows of its instance table add up to 17.382 mW and the fixed SRAM figures to 14.400 mW. Its own groups are clock 0.329, sequential 0.780, combinational 2.691 and macro 27.983 mW.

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
     - 1130
     - 0.641
     - 0.138
     - 0.001
     - 0.780
     - 2.5
   * - Clock gates
     - 15
     - 0.012
     - 0.009
     - 0.000
     - 0.022
     - 0.1
   * - Clock tree buffers and inverters
     - 79
     - 0.104
     - 0.201
     - 0.002
     - 0.307
     - 1.0
   * - Other buffers, synthesis
     - 2
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.0
   * - Other buffers, placed
     - 1589
     - 0.307
     - 1.641
     - 0.001
     - 1.948
     - 6.1
   * - Other buffers, cts
     - 15
     - 0.001
     - 0.006
     - 0.000
     - 0.007
     - 0.0
   * - Other buffers, held
     - 11
     - 0.002
     - 0.003
     - 0.000
     - 0.005
     - 0.0
   * - Other buffers, eco
     - 53
     - 0.004
     - 0.001
     - 0.000
     - 0.005
     - 0.0
   * - Inverters
     - 1117
     - 0.019
     - 0.311
     - 0.000
     - 0.330
     - 1.0
   * - Other logic
     - 2507
     - 0.181
     - 0.212
     - 0.001
     - 0.394
     - 1.2
   * - SRAM macros, Liberty
     - 4
     - 12.925
     - 0.142
     - 0.516
     - 13.583
     - 42.7
   * - SRAM macros, fixed figure
     - 4
     -
     -
     -
     - 14.400
     - 45.3
   * - Fill and tap
     - 96391
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 102913
     - 14.197
     - 2.665
     - 0.520
     - 31.782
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
     - 3804
     - 0.096
     - 0.307
     - 1.966
     - 0.369
     - 0.000
     - 2.738
     - 0
     - 0.000
   * - u_bank4
     - 686
     - 0.210
     - 0.007
     - 0.000
     - 0.079
     - 6.987
     - 7.283
     - 0
     - 0.000
   * - u_bank5
     - 676
     - 0.185
     - 0.004
     - 0.000
     - 0.069
     - 6.981
     - 7.240
     - 0
     - 0.000
   * - u_bank6
     - 685
     - 0.155
     - 0.006
     - 0.000
     - 0.105
     - 7.008
     - 7.273
     - 0
     - 0.000
   * - u_bank7
     - 671
     - 0.134
     - 0.005
     - 0.000
     - 0.103
     - 7.006
     - 7.248
     - 0
     - 0.000
   * - (fill and tap)
     - 96391
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - Total
     - 102913
     - 0.780
     - 0.329
     - 1.966
     - 0.725
     - 27.983
     - 31.782
     - 0
     - 0.000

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
     - 1.400
   * - placed, load_slew*
     - slew repair (repair_design)
     - 322
     - 0
     - 0.147
   * - placed, output*
     - port buffering (buffer_ports)
     - 514
     - 0
     - 0.266
   * - placed, rebuffer*
     - setup repair at placement (repair_timing)
     - 178
     - 0
     - 0.136
   * - placed, spare*
     - not attributed
     - 7
     - 0
     - 0.000
   * - cts, clkbuf*
     - clock tree synthesis
     - 5
     - 5
     - 0.060
   * - cts, clkbuf_leaf*
     - clock tree synthesis
     - 70
     - 70
     - 0.171
   * - cts, clkbuf_sram*
     - SRAM clock buffers of the clock tree stage
     - 4
     - 4
     - 0.076
   * - cts, hold*
     - hold repair after the clock tree (repair_timing)
     - 2
     - 0
     - 0.000
   * - cts, rebuffer*
     - setup repair after the clock tree (repair_timing)
     - 13
     - 0
     - 0.007
   * - held, port_hold*
     - input hold chains of the port hold stage
     - 11
     - 0
     - 0.005
   * - eco, hold*
     - hold repair on extracted wires (repair_timing)
     - 53
     - 0
     - 0.005
   * - Total
     -
     - 1749
     - 79
     - 2.273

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
     - 1
   * - held: input hold chains of the port hold stage
     - 11
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 9
     - 0
     - 0
     - 0
     - 11
   * - eco: hold repair on extracted wires (repair_timing)
     - 53
     - 0
     - 5
     - 48
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 66
     - 0
     - 5
     - 52
     - 0
     - 0
     - 0
     - 9
     - 0
     - 0
     - 0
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
     - 3.232
     - 0.027
     - 0.129
     - 3.600
     - 6.987
     - 0.330
     - 0.444
     - 2.398e+09
   * - u_bank5.u_sram.u_macro
     - fakeram_256x128
     - 3.232
     - 0.021
     - 0.129
     - 3.600
     - 6.981
     - 0.276
     - 0.544
     - 2.398e+09
   * - u_bank6.u_sram.u_macro
     - fakeram_256x128
     - 3.231
     - 0.048
     - 0.129
     - 3.600
     - 7.008
     - 0.234
     - 0.469
     - 2.398e+09
   * - u_bank7.u_sram.u_macro
     - fakeram_256x128
     - 3.231
     - 0.046
     - 0.129
     - 3.600
     - 7.006
     - 0.203
     - 0.555
     - 2.398e+09

Cells inserted by the layout with no known cause: 98 (spare* 98). Unnamed cells that feed no named cell or output port: 0.

jessamine_pbuf
--------------

Sign-off gives 74.658 mW, and the 552858 rows of its instance table add up to 26.076 mW, the fixed SRAM figures to 16.800 mW and the partition's own run to 31.782 mW. Its own groups are clock 2.997, sequential 7.856, combinational 7.968 and macro 55.837 mW.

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
     - 8714
     - 7.114
     - 0.736
     - 0.007
     - 7.856
     - 10.5
   * - Clock gates
     - 154
     - 0.127
     - 0.051
     - 0.005
     - 0.183
     - 0.2
   * - Clock tree buffers and inverters
     - 510
     - 1.012
     - 1.787
     - 0.014
     - 2.813
     - 3.8
   * - Other buffers, synthesis
     - 10
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.0
   * - Other buffers, placed
     - 8114
     - 1.544
     - 3.167
     - 0.010
     - 4.720
     - 6.3
   * - Other buffers, cts
     - 506
     - 0.146
     - 0.112
     - 0.000
     - 0.258
     - 0.3
   * - Other buffers, held
     - 914
     - 0.232
     - 0.205
     - 0.000
     - 0.437
     - 0.6
   * - Other buffers, eco
     - 1123
     - 0.059
     - 0.020
     - 0.000
     - 0.079
     - 0.1
   * - Inverters
     - 4645
     - 0.136
     - 0.924
     - 0.002
     - 1.062
     - 1.4
   * - Other logic
     - 12852
     - 0.689
     - 0.711
     - 0.011
     - 1.410
     - 1.9
   * - SRAM macros, Liberty
     - 6
     - 6.329
     - 0.152
     - 0.773
     - 7.255
     - 9.7
   * - SRAM macros, fixed figure
     - 6
     -
     -
     -
     - 16.800
     - 22.5
   * - Partition u_sw, its own run
     - 1
     -
     -
     -
     - 31.782
     - 42.6
   * - Fill and tap
     - 515309
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - Total
     - 552858
     - 17.389
     - 7.865
     - 0.822
     - 74.658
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
     - 27
     - 0.019
     - 0.000
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.022
     - 0
     - 0.000
   * - gen_arb[1].u_arb
     - 30
     - 0.019
     - 0.000
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.022
     - 0
     - 0.000
   * - gen_arb[2].u_arb
     - 31
     - 0.020
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.024
     - 0
     - 0.000
   * - gen_arb[3].u_arb
     - 34
     - 0.020
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.024
     - 0
     - 0.000
   * - gen_arb[4].u_arb
     - 32
     - 0.022
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.028
     - 0
     - 0.000
   * - gen_arb[5].u_arb
     - 30
     - 0.020
     - 0.000
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.025
     - 0
     - 0.000
   * - gen_arb[6].u_arb
     - 38
     - 0.024
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.030
     - 0
     - 0.000
   * - gen_arb[7].u_arb
     - 37
     - 0.023
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.029
     - 0
     - 0.000
   * - gen_port[0].u_port
     - 1722
     - 1.045
     - 0.000
     - 0.000
     - 0.205
     - 0.000
     - 0.000
     - 1.250
     - 0
     - 0.000
   * - gen_port[0].u_port.gen_slot[0]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[0].u_port.gen_slot[1]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[0].u_port.gen_slot[2]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[0].u_port.gen_slot[3]
     - 147
     - 0.072
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[0].u_port.gen_slot[4]
     - 147
     - 0.072
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[0].u_port.gen_slot[5]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache
     - 227
     - 0.030
     - 0.000
     - 0.000
     - 0.009
     - 0.000
     - 0.000
     - 0.039
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[0]
     - 23
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[10]
     - 18
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[11]
     - 22
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[12]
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
     - 18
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
   * - gen_port[0].u_port.u_tcache.gen_entry[1]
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
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[4]
     - 18
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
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
     - 0
     - 0.000
   * - gen_port[0].u_port.u_tcache.gen_entry[6]
     - 18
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
     - 18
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
     - 0
     - 0.000
   * - gen_port[1].u_port
     - 1722
     - 0.978
     - 0.000
     - 0.000
     - 0.174
     - 0.000
     - 0.000
     - 1.151
     - 0
     - 0.000
   * - gen_port[1].u_port.gen_slot[0]
     - 147
     - 0.072
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[1].u_port.gen_slot[1]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[1].u_port.gen_slot[2]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[1].u_port.gen_slot[3]
     - 147
     - 0.072
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[1].u_port.gen_slot[4]
     - 147
     - 0.072
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[1].u_port.gen_slot[5]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache
     - 225
     - 0.030
     - 0.000
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.036
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[0]
     - 23
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[1].u_port.u_tcache.gen_entry[10]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[11]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[12]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[13]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[14]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[15]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[1]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[2]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[3]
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
   * - gen_port[1].u_port.u_tcache.gen_entry[7]
     - 23
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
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
     - 0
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
     - 1522
     - 1.068
     - 0.000
     - 0.000
     - 0.226
     - 0.000
     - 0.000
     - 1.294
     - 0
     - 0.000
   * - gen_port[2].u_port.gen_slot[0]
     - 147
     - 0.072
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[2].u_port.gen_slot[1]
     - 147
     - 0.071
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[2].u_port.gen_slot[2]
     - 147
     - 0.071
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[2].u_port.gen_slot[3]
     - 147
     - 0.072
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[2].u_port.gen_slot[4]
     - 147
     - 0.072
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[2].u_port.gen_slot[5]
     - 147
     - 0.071
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache
     - 121
     - 0.029
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.031
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[0]
     - 24
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[10]
     - 24
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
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
     - 0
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
     - 0
     - 0.000
   * - gen_port[2].u_port.u_tcache.gen_entry[4]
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
     - 1545
     - 1.017
     - 0.000
     - 0.000
     - 0.228
     - 0.000
     - 0.000
     - 1.245
     - 0
     - 0.000
   * - gen_port[3].u_port.gen_slot[0]
     - 147
     - 0.072
     - 0.003
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.075
     - 0
     - 0.000
   * - gen_port[3].u_port.gen_slot[1]
     - 147
     - 0.072
     - 0.003
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.075
     - 0
     - 0.000
   * - gen_port[3].u_port.gen_slot[2]
     - 147
     - 0.072
     - 0.003
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.075
     - 0
     - 0.000
   * - gen_port[3].u_port.gen_slot[3]
     - 147
     - 0.072
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[3].u_port.gen_slot[4]
     - 147
     - 0.073
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.075
     - 0
     - 0.000
   * - gen_port[3].u_port.gen_slot[5]
     - 147
     - 0.071
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.074
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache
     - 179
     - 0.031
     - 0.000
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.035
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[0]
     - 24
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[10]
     - 18
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[11]
     - 22
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[12]
     - 18
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[13]
     - 18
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
     - 0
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
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[1]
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
   * - gen_port[3].u_port.u_tcache.gen_entry[2]
     - 18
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
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[4]
     - 18
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[5]
     - 18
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
     - 0
     - 0.000
   * - gen_port[3].u_port.u_tcache.gen_entry[8]
     - 18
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
     - 18
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - jessamine_pbuf (top module)
     - 17621
     - 0.000
     - 2.813
     - 5.496
     - 0.987
     - 0.000
     - 0.000
     - 9.297
     - 0
     - 0.000
   * - u_alloc
     - 1468
     - 0.315
     - 0.004
     - 0.000
     - 0.026
     - 0.000
     - 0.000
     - 0.345
     - 0
     - 0.000
   * - u_alloc.gen_shoot[0]
     - 69
     - 0.008
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.014
     - 0
     - 0.000
   * - u_alloc.gen_shoot[1]
     - 8
     - 0.008
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.008
     - 0
     - 0.000
   * - u_alloc.gen_shoot[2]
     - 8
     - 0.007
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 0
     - 0.000
   * - u_alloc.gen_shoot[3]
     - 8
     - 0.007
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 0
     - 0.000
   * - u_apb
     - 232
     - 0.011
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.011
     - 0
     - 0.000
   * - u_apb_reset
     - 9
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - u_bank0
     - 656
     - 0.282
     - 0.011
     - 0.000
     - 0.092
     - 4.831
     - 0.000
     - 5.215
     - 0
     - 0.000
   * - u_bank1
     - 665
     - 0.283
     - 0.011
     - 0.000
     - 0.091
     - 4.857
     - 0.000
     - 5.242
     - 0
     - 0.000
   * - u_bank2
     - 677
     - 0.229
     - 0.011
     - 0.000
     - 0.088
     - 4.853
     - 0.000
     - 5.181
     - 0
     - 0.000
   * - u_bank3
     - 668
     - 0.217
     - 0.014
     - 0.000
     - 0.084
     - 4.878
     - 0.000
     - 5.193
     - 0
     - 0.000
   * - u_clamp_p0
     - 130
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0
     - 0.000
   * - u_clamp_p1
     - 129
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - u_clamp_p2
     - 129
     - 0.001
     - 0.000
     - 0.000
     - 0.071
     - 0.000
     - 0.000
     - 0.073
     - 0
     - 0.000
   * - u_clamp_p3
     - 129
     - 0.002
     - 0.000
     - 0.000
     - 0.079
     - 0.000
     - 0.000
     - 0.081
     - 0
     - 0.000
   * - u_clamp_scan
     - 3
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0
     - 0.000
   * - u_core_reset
     - 8
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0
     - 0.000
   * - u_power_seq
     - 54
     - 0.021
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.021
     - 0
     - 0.000
   * - u_regs
     - 262
     - 0.096
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.097
     - 0
     - 0.000
   * - u_regs.gen_count[0]
     - 202
     - 0.038
     - 0.003
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.045
     - 0
     - 0.000
   * - u_regs.gen_count[1]
     - 197
     - 0.038
     - 0.003
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.045
     - 0
     - 0.000
   * - u_regs.gen_count[2]
     - 202
     - 0.039
     - 0.003
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.047
     - 0
     - 0.000
   * - u_regs.gen_count[3]
     - 196
     - 0.038
     - 0.003
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.046
     - 0
     - 0.000
   * - u_regs.gen_count[4]
     - 189
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0
     - 0.000
   * - u_regs.gen_count[5]
     - 199
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0
     - 0.000
   * - u_regs.gen_count[6]
     - 200
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0
     - 0.000
   * - u_regs.gen_count[7]
     - 193
     - 0.001
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.003
     - 0
     - 0.000
   * - u_regs.gen_count[8]
     - 196
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0
     - 0.000
   * - u_sw
     - 17
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 31.782
     - 31.784
     - 0
     - 0.000
   * - u_sw_clock_gate
     - 1
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.005
     - 0
     - 0.000
   * - u_walk
     - 522
     - 0.083
     - 0.015
     - 0.000
     - 0.017
     - 4.636
     - 0.000
     - 4.751
     - 0
     - 0.000
   * - (fill and tap)
     - 515309
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0
     - 0.000
   * - Total
     - 552858
     - 7.856
     - 2.997
     - 5.496
     - 2.472
     - 24.055
     - 31.782
     - 74.658
     - 0
     - 0.000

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
     - 646
     - 0
     - 0.448
   * - placed, load_slew*
     - slew repair (repair_design)
     - 3594
     - 0
     - 2.812
   * - placed, max_length*
     - wire length repair (repair_design)
     - 1566
     - 0
     - 0.472
   * - placed, output*
     - port buffering (buffer_ports)
     - 575
     - 0
     - 0.198
   * - placed, rebuffer*
     - setup repair at placement (repair_timing)
     - 1695
     - 0
     - 0.790
   * - placed, spare*
     - not attributed
     - 38
     - 0
     - 0.000
   * - cts, clkbuf*
     - clock tree synthesis
     - 44
     - 44
     - 0.370
   * - cts, clkbuf_leaf*
     - clock tree synthesis
     - 466
     - 466
     - 2.443
   * - cts, hold*
     - hold repair after the clock tree (repair_timing)
     - 456
     - 0
     - 0.235
   * - cts, load_slew*
     - slew repair (repair_design)
     - 5
     - 0
     - 0.002
   * - cts, rebuffer*
     - setup repair after the clock tree (repair_timing)
     - 45
     - 0
     - 0.020
   * - held, port_hold*
     - input hold chains of the port hold stage
     - 914
     - 0
     - 0.437
   * - eco, hold*
     - hold repair on extracted wires (repair_timing)
     - 1113
     - 0
     - 0.077
   * - eco, rebuffer*
     - setup repair on extracted wires (repair_timing)
     - 10
     - 0
     - 0.002
   * - Total
     -
     - 11177
     - 510
     - 8.310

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
     - 456
     - 0
     - 451
     - 5
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 453
   * - held: input hold chains of the port hold stage
     - 914
     - 0
     - 863
     - 3
     - 0
     - 0
     - 0
     - 48
     - 0
     - 0
     - 0
     - 914
   * - eco: hold repair on extracted wires (repair_timing)
     - 1113
     - 0
     - 6
     - 1107
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - Total
     - 2483
     - 0
     - 1320
     - 1115
     - 0
     - 0
     - 0
     - 48
     - 0
     - 0
     - 0
     - 1371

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
     - 1.088
     - 0.014
     - 0.129
     - 3.600
     - 4.831
     - 0.335
     - 0.357
     - 8.041e+08
   * - u_bank1.u_sram.u_macro
     - fakeram_256x128
     - 1.088
     - 0.040
     - 0.129
     - 3.600
     - 4.857
     - 0.335
     - 0.357
     - 8.041e+08
   * - u_bank2.u_sram.u_macro
     - fakeram_256x128
     - 1.088
     - 0.036
     - 0.129
     - 3.600
     - 4.853
     - 0.335
     - 0.357
     - 8.041e+08
   * - u_bank3.u_sram.u_macro
     - fakeram_256x128
     - 1.088
     - 0.061
     - 0.129
     - 3.600
     - 4.878
     - 0.335
     - 0.357
     - 8.041e+08
   * - u_walk.u_table_a.u_macro
     - fakeram7_256x32
     - 1.157
     - 0.001
     - 0.129
     - 1.200
     - 2.487
     - 0.356
     - 0.188
     - 8.534e+08
   * - u_walk.u_table_b.u_macro
     - fakeram7_256x32
     - 0.820
     - 0.001
     - 0.129
     - 1.200
     - 2.149
     - 0.251
     - 0.188
     - 6.02e+08

Cells inserted by the layout with no known cause: 532 (spare* 532). Unnamed cells that feed no named cell or output port: 0.

