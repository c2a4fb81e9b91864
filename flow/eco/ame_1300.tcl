# taps: clear_now, reset_n, and each count's event inverted
expect_cell _37088_ AND3x1_ASAP7_75t_SL
expect_pin _37088_ Y _09652_
expect_cell _37098_ OR2x2_ASAP7_75t_SL
expect_pin _37098_ A _09652_
expect_pin _37098_ B net1065
expect_cell rebuffer1082 INVx1_ASAP7_75t_R
expect_pin rebuffer1082 A _00682_
expect_pin rebuffer1082 Y net1065
expect_pin core_reset_stage\[1\]\$_DFF_P_ QN _00682_
expect_pin u_compare.count_candidate\$_DFF_P_ QN _07893_
expect_pin _37100_ A _07893_
expect_cell rebuffer1129 BUFx4_ASAP7_75t_R
expect_pin rebuffer1129 A _07798_
expect_pin rebuffer1129 Y net1112
expect_pin u_sequencer.job_valid\$_DFF_P_ QN _07798_
expect_pin u_compare.count_clamped\$_DFF_P_ QN _07896_
expect_pin _37104_ A _07896_
expect_pin u_sequencer.count_stall\$_DFF_P_ QN _07897_
expect_pin _37105_ A _07897_

# bit 0 of each count and its present next state
expect_cell _37907_ AND2x2_ASAP7_75t_R
expect_pin _37907_ Y _10471_
expect_pin u_ring.counter\[0\].value\[0\]\$_DFF_P_ D _10471_
expect_cell _37990_ AND2x2_ASAP7_75t_R
expect_pin _37990_ Y _10554_
expect_pin u_ring.counter\[1\].value\[0\]\$_DFF_P_ D _10554_
expect_cell _38073_ AND2x2_ASAP7_75t_R
expect_pin _38073_ Y _10637_
expect_pin u_ring.counter\[2\].value\[0\]\$_DFF_P_ D _10637_
expect_cell _38159_ AND2x2_ASAP7_75t_R
expect_pin _38159_ Y _10723_
expect_pin u_ring.counter\[3\].value\[0\]\$_DFF_P_ D _10723_

# spares at the ring node and beside it
expect_spare spare_c28_nand2_0 NAND2x1_ASAP7_75t_L spare_c28_low
expect_spare spare_c28_nor2_0 NOR2x1_ASAP7_75t_L spare_c28_low
expect_spare spare_c28_nor2_1 NOR2x1_ASAP7_75t_L spare_c28_low
expect_spare spare_c28_or2_0 OR2x2_ASAP7_75t_L spare_c28_low
expect_spare spare_c28_or2_1 OR2x2_ASAP7_75t_L spare_c28_low
expect_spare spare_c38_nor2_0 NOR2x1_ASAP7_75t_L spare_c38_low
expect_spare spare_c38_nor2_1 NOR2x1_ASAP7_75t_L spare_c38_low
expect_spare spare_c38_or2_0 OR2x2_ASAP7_75t_L spare_c38_low
expect_spare spare_c38_or2_1 OR2x2_ASAP7_75t_L spare_c38_low

# a clear without reset
connect spare_c28_nand2_0 A _09652_
connect spare_c28_nand2_0 B _00682_
connect spare_c28_nand2_0 Y eco_clear_event_n

# an event in the clear's cycle, by count
connect spare_c28_nor2_0 A eco_clear_event_n
connect spare_c28_nor2_0 B _07893_
connect spare_c28_nor2_0 Y eco_clear_event_0
connect spare_c38_nor2_0 A eco_clear_event_n
connect spare_c38_nor2_0 B net1112
connect spare_c38_nor2_0 Y eco_clear_event_1
connect spare_c28_nor2_1 A eco_clear_event_n
connect spare_c28_nor2_1 B _07896_
connect spare_c28_nor2_1 Y eco_clear_event_2
connect spare_c38_nor2_1 A eco_clear_event_n
connect spare_c38_nor2_1 B _07897_
connect spare_c38_nor2_1 Y eco_clear_event_3

# bit 0 loads 1 on it
connect u_ring.counter\[0\].value\[0\]\$_DFF_P_ D eco_count_0
connect spare_c28_or2_0 A _10471_
connect spare_c28_or2_0 B eco_clear_event_0
connect spare_c28_or2_0 Y eco_count_0
connect u_ring.counter\[1\].value\[0\]\$_DFF_P_ D eco_count_1
connect spare_c38_or2_0 A _10554_
connect spare_c38_or2_0 B eco_clear_event_1
connect spare_c38_or2_0 Y eco_count_1
connect u_ring.counter\[2\].value\[0\]\$_DFF_P_ D eco_count_2
connect spare_c28_or2_1 A _10637_
connect spare_c28_or2_1 B eco_clear_event_2
connect spare_c28_or2_1 Y eco_count_2
connect u_ring.counter\[3\].value\[0\]\$_DFF_P_ D eco_count_3
connect spare_c38_or2_1 A _10723_
connect spare_c38_or2_1 B eco_clear_event_3
connect spare_c38_or2_1 Y eco_count_3
