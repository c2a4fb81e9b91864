# taps: clear_now, reset_n, and each count's event inverted
expect_cell _37256_ AND4x1_ASAP7_75t_SL
expect_pin _37256_ Y _09563_
expect_cell _38096_ OR2x2_ASAP7_75t_SL
expect_pin _38096_ B _09563_
expect_pin _38096_ A net2068
expect_cell rebuffer2540 INVx1_ASAP7_75t_SL
expect_pin rebuffer2540 A net2068
expect_pin rebuffer2540 Y net2523
expect_cell rebuffer2202 INVx1_ASAP7_75t_R
expect_pin rebuffer2202 Y net2185
expect_pin _37261_ B net2185
expect_cell rebuffer2177 BUFx3_ASAP7_75t_R
expect_pin rebuffer2177 Y net2160
expect_pin _37265_ A net2160
expect_cell rebuffer1021 INVx1_ASAP7_75t_R
expect_pin rebuffer1021 Y net1004
expect_pin _37266_ B net1004
expect_cell rebuffer1022 INVx1_ASAP7_75t_R
expect_pin rebuffer1022 Y net1005
expect_pin _37268_ B net1005

# bit 0 of each count and its present next state
expect_cell _38098_ AND2x2_ASAP7_75t_R
expect_pin _38098_ Y _10405_
expect_pin u_ring.counter\[0\].value\[0\]\$_DFF_P_ D _10405_
expect_cell _38182_ AND2x2_ASAP7_75t_R
expect_pin _38182_ Y _10489_
expect_pin u_ring.counter\[1\].value\[0\]\$_DFF_P_ D _10489_
expect_cell _38269_ AND2x2_ASAP7_75t_R
expect_pin _38269_ Y _10576_
expect_pin u_ring.counter\[2\].value\[0\]\$_DFF_P_ D _10576_
expect_cell _38357_ AND2x2_ASAP7_75t_R
expect_pin _38357_ Y _10664_
expect_pin u_ring.counter\[3\].value\[0\]\$_DFF_P_ D _10664_

# spares at the ring node and beside it
expect_spare spare_c38_nand2_0 NAND2x1_ASAP7_75t_L spare_c38_low
expect_spare spare_c38_nor2_0 NOR2x1_ASAP7_75t_L spare_c38_low
expect_spare spare_c38_nor2_1 NOR2x1_ASAP7_75t_L spare_c38_low
expect_spare spare_c38_or2_0 OR2x2_ASAP7_75t_L spare_c38_low
expect_spare spare_c38_or2_1 OR2x2_ASAP7_75t_L spare_c38_low
expect_spare spare_c02_nor2_0 NOR2x1_ASAP7_75t_L spare_c02_low
expect_spare spare_c02_nor2_1 NOR2x1_ASAP7_75t_L spare_c02_low
expect_spare spare_c02_or2_0 OR2x2_ASAP7_75t_L spare_c02_low
expect_spare spare_c02_or2_1 OR2x2_ASAP7_75t_L spare_c02_low

# a clear without reset
connect spare_c38_nand2_0 A _09563_
connect spare_c38_nand2_0 B net2523
connect spare_c38_nand2_0 Y eco_clear_event_n

# net2160 is the subblock event inverted and held low by reset, which the
# clear term excludes anyway
connect spare_c38_nor2_0 A eco_clear_event_n
connect spare_c38_nor2_0 B net2185
connect spare_c38_nor2_0 Y eco_clear_event_0
connect spare_c38_nor2_1 A eco_clear_event_n
connect spare_c38_nor2_1 B net2160
connect spare_c38_nor2_1 Y eco_clear_event_1
connect spare_c02_nor2_0 A eco_clear_event_n
connect spare_c02_nor2_0 B net1004
connect spare_c02_nor2_0 Y eco_clear_event_2
connect spare_c02_nor2_1 A eco_clear_event_n
connect spare_c02_nor2_1 B net1005
connect spare_c02_nor2_1 Y eco_clear_event_3

# bit 0 loads 1 on an event in the clear's cycle
connect u_ring.counter\[0\].value\[0\]\$_DFF_P_ D eco_count_0
connect spare_c38_or2_0 A _10405_
connect spare_c38_or2_0 B eco_clear_event_0
connect spare_c38_or2_0 Y eco_count_0
connect u_ring.counter\[1\].value\[0\]\$_DFF_P_ D eco_count_1
connect spare_c38_or2_1 A _10489_
connect spare_c38_or2_1 B eco_clear_event_1
connect spare_c38_or2_1 Y eco_count_1
connect u_ring.counter\[2\].value\[0\]\$_DFF_P_ D eco_count_2
connect spare_c02_or2_0 A _10576_
connect spare_c02_or2_0 B eco_clear_event_2
connect spare_c02_or2_0 Y eco_count_2
connect u_ring.counter\[3\].value\[0\]\$_DFF_P_ D eco_count_3
connect spare_c02_or2_1 A _10664_
connect spare_c02_or2_1 B eco_clear_event_3
connect spare_c02_or2_1 Y eco_count_3
