# Idle timeout of the any-hit bins, wired from the spare cluster beside each bin's timer registers
# (spare_c041 for bin 0 to spare_c048 for bin 7)
#
# The write into a bin is decoded once, by a gate with little input load, because its sources
# arrive late. A buffer and an inverter of the decode drive the timer's select pins, which move
# from the allocate net and its complement. A select pin on the input of a gate that fans out to
# the whole timer word takes the decode itself, one gate earlier. The timer's expiry is gated by
# the write in one gate, so that the late decode passes through two spare gates on its way to the
# bin's state.
#
# Bins 1 and 5 have their decode terms only inverted, so their decode is an AND2 of the
# complements, and their expiry takes an AND2 that another bin leaves free. Where the decode's
# loads made a bin's state path late, the expiry has a decode of its own: bin 1 from a second AND2,
# bin 2 from its AOI21 with one input tied high (a NOR2), bin 7 from the OR2 that bin 4 leaves
# free. Four layout buffers that fed only timer select pins (rebuffer5730, rebuffer5734,
# rebuffer5737, rebuffer6990) lose their loads to the new nets and stay in place with their inputs
# driven.

# Bin 0
eco_gate spare_c041_or20 {A _25364_ B _25365_ Y eco_bin0_write}
eco_gate spare_c041_buf0 {A eco_bin0_write Y eco_bin0_written}
eco_gate spare_c041_inv0 {A eco_bin0_write Y eco_bin0_not_written}
eco_gate spare_c041_inv1 {A _29953_ Y eco_bin0_expiry_low}
eco_gate spare_c041_nor20 {A eco_bin0_expiry_low B eco_bin0_write Y eco_bin0_expired}
eco_move eco_bin0_expired {_52283_/B2}
eco_move eco_bin0_written {
  _51479_/B2 _51479_/B3 _51483_/B2 _51487_/C1 _51492_/C1 _51497_/B2 _51501_/B2 _51506_/A2
  _51512_/B2 _51514_/C1 _51520_/B2 _51522_/C1 _51528_/A2 _51528_/A3 _51530_/C1 _51537_/A2
  _51541_/C1 _51546_/A2
}
eco_move eco_bin0_not_written {
  _51478_/A1 _51483_/A1 _51488_/B2 _51545_/C1 _51493_/C2 _51496_/C2 _51502_/B1 _51505_/C1
  _51511_/C2 _51515_/B2 _51519_/C2 _51523_/B2 _51527_/C1 _51531_/C2 _51536_/C1 _51542_/A2
}

# Bin 1
eco_gate spare_c042_and20 {A _25338_ B _25336_ Y eco_bin1_no_write}
eco_gate spare_c042_inv0 {A eco_bin1_no_write Y eco_bin1_written}
eco_gate spare_c042_buf0 {A eco_bin1_no_write Y eco_bin1_not_written}
eco_gate spare_c041_nand20 {A _25338_ B _25336_ Y eco_bin1_write_state}
eco_gate spare_c042_inv1 {A _29926_ Y eco_bin1_timer_not_one}
eco_gate spare_c041_oai210 {A1 eco_bin1_timer_not_one A2 eco_bin1_write_state B spare_c041_high Y eco_bin1_expired}
eco_move eco_bin1_expired {_52265_/A1}
eco_move eco_bin1_written {
  _51098_/A2 _51107_/A2 _51113_/B2 _51117_/C1 _51123_/B2 _51127_/C1 _51133_/A2 _51137_/C1
  _51145_/B2 _51150_/B2 _51153_/C1 _51158_/C1 _51163_/C1 _51168_/C1 _51174_/A2 _51180_/A2
}
eco_move eco_bin1_not_written {
  _51097_/A1 _51106_/C1 _51112_/C1 _51118_/B1 _51123_/A1 _51128_/B2 _51132_/C1 _51138_/B2
  _51144_/C1 _51149_/C1 _51154_/B2 _51159_/B2 _51164_/B2 _51169_/B2 _51175_/A1 _51179_/C1
}

# Bin 2
eco_gate spare_c043_or20 {A _25307_ B _25306_ Y eco_bin2_write}
eco_gate spare_c043_buf0 {A eco_bin2_write Y eco_bin2_written}
eco_gate spare_c043_inv0 {A eco_bin2_write Y eco_bin2_not_written}
eco_gate spare_c043_aoi210 {A1 _25307_ A2 spare_c043_high B _25306_ Y eco_bin2_no_write_state}
eco_gate spare_c043_and20 {A _30035_ B eco_bin2_no_write_state Y eco_bin2_expired}
eco_move eco_bin2_expired {_52372_/A1}
eco_move eco_bin2_written {
  _51620_/A2 _51626_/B2 _51630_/B2 _51635_/C1 _51640_/B2 _51643_/C1 _51648_/B2 _51654_/A1
  _51657_/C1 _51663_/B2 _51665_/C1 _51672_/B2 _51675_/A2 _51681_/B2 _51686_/B2 _51686_/B3
  _51690_/A2
}
eco_move eco_bin2_not_written {
  _51619_/A1 _51625_/A1 _51631_/B1 _51636_/C2 _51639_/C1 _51644_/B2 _51647_/C1 _51653_/C1
  _51658_/B2 _51662_/C1 _51666_/B2 _51671_/C1 _51674_/C1 _51682_/B2 _51685_/C2 _51689_/A1
}

# Bin 3
eco_gate spare_c044_or20 {A _25278_ B _25276_ Y eco_bin3_write}
eco_gate spare_c044_buf0 {A eco_bin3_write Y eco_bin3_written}
eco_gate spare_c044_inv0 {A eco_bin3_write Y eco_bin3_not_written}
eco_gate spare_c044_inv1 {A _29972_ Y eco_bin3_expiry_low}
eco_gate spare_c044_nor20 {A eco_bin3_expiry_low B eco_bin3_write Y eco_bin3_expired}
eco_move eco_bin3_expired {_52302_/B2}
eco_move eco_bin3_write {remap6481/A}
eco_move eco_bin3_written {
  _51262_/B2 _51267_/B2 _51272_/B2 _51277_/B2 _51281_/B2 _51285_/C1 _51290_/B2 _51296_/B2
  _51300_/A1 _51300_/B1 _51304_/B2 _51307_/C1 _51313_/C1 _51316_/C1 _51323_/B2 _51326_/C1
  _51331_/A2
}
eco_move eco_bin3_not_written {
  _51262_/A1 _51267_/A1 _51271_/C1 _51277_/A1 _51281_/A1 _51286_/B2 _51289_/C1 _51296_/A1
  _51300_/C1 _51303_/C1 _51308_/B2 _51313_/A1 _51313_/B1 _51317_/B2 _51322_/C1 _51327_/B2
  _51330_/C1
}

# Bin 4
eco_gate spare_c045_buf0 {A _25250_ Y eco_bin4_written}
eco_gate spare_c045_inv0 {A _25250_ Y eco_bin4_not_written}
eco_gate spare_c045_inv1 {A _29907_ Y eco_bin4_expiry_low}
eco_gate spare_c045_nor20 {A eco_bin4_expiry_low B _25250_ Y eco_bin4_expired}
eco_move eco_bin4_expired {_52238_/A1}
eco_move eco_bin4_written {
  _51406_/A1 _51412_/B2 _51416_/B2 _51421_/C1 _51426_/B2 _51429_/C1 _51434_/B2 _51437_/C1
  _51444_/B2 _51448_/B2 _51450_/C1 _51457_/B2 _51461_/B2 _51464_/C1 _51469_/B2 _51469_/B3
  _51473_/A1
}
eco_move eco_bin4_not_written {
  _51405_/A1 _51411_/A1 _51417_/A1 _51422_/C2 _51425_/C1 _51430_/B2 _51433_/C1 _51438_/B2
  _51443_/C1 _51447_/C1 _51451_/B2 _51456_/C1 _51460_/C1 _51465_/B2 _51468_/C1 _51472_/A1
}

# Bin 5
eco_gate spare_c046_and20 {A _25222_ B _25220_ Y eco_bin5_no_write}
eco_gate spare_c046_inv0 {A eco_bin5_no_write Y eco_bin5_written}
eco_gate spare_c046_buf0 {A eco_bin5_no_write Y eco_bin5_not_written}
eco_gate spare_c045_and20 {A _30023_ B eco_bin5_no_write Y eco_bin5_expired}
eco_move eco_bin5_expired {_52353_/D}
eco_gate spare_c046_aoi210 {B eco_bin5_no_write Y eco_bin5_written_fast}
eco_move eco_bin5_written_fast {_51182_/A}
eco_move eco_bin5_written {
  _51184_/A2 _51191_/A2 _51197_/B2 _51200_/C1 _51205_/B2 _51208_/C1 _51213_/B2 _51216_/C1
  _51223_/B2 _51226_/A2 _51232_/B2 _51236_/C1 _51242_/B2 _51246_/B2 _51252_/A2 _51252_/A3
  _51256_/A2
}
eco_move eco_bin5_not_written {
  _51183_/A1 _51190_/C1 _51196_/C1 _51201_/B2 _51204_/C1 _51209_/B2 _51212_/C1 _51217_/B2
  _51222_/C1 _51225_/C1 _51232_/A1 _51237_/B2 _51241_/C1 _51247_/B2 _51251_/C1 _51255_/A1
}

# Bin 6
eco_gate spare_c047_or20 {A _25189_ B _25188_ Y eco_bin6_write}
eco_gate spare_c047_buf0 {A eco_bin6_write Y eco_bin6_written}
eco_gate spare_c047_inv0 {A eco_bin6_write Y eco_bin6_not_written}
eco_gate spare_c047_inv1 {A _30062_ Y eco_bin6_expiry_low}
eco_gate spare_c047_nor20 {A eco_bin6_expiry_low B eco_bin6_write Y eco_bin6_expired}
eco_move eco_bin6_expired {_52392_/B2}
eco_move eco_bin6_write {remap7053/A}
eco_move eco_bin6_written {
  _51599_/C2 _51549_/A2 _51556_/C1 _51562_/B2 _51565_/C1 _51570_/B2 _51573_/C1 _51578_/B2
  _51583_/B2 _51585_/C1 _51591_/B2 _51593_/C1 _51601_/C1 _51608_/B2 _51611_/C1 _51616_/A2
}
eco_move eco_bin6_not_written {
  _51548_/A1 _51557_/C2 _51561_/C1 _51566_/B1 _51569_/C1 _51574_/C2 _51577_/C1 _51582_/C1
  _51586_/A1 _51590_/C1 _51594_/A1 _51598_/C1 _51602_/B2 _51607_/C1 _51612_/B2 _51615_/C1
}

# Bin 7
eco_gate spare_c048_or20 {A _25156_ B _25153_ Y eco_bin7_write}
eco_gate spare_c048_buf0 {A eco_bin7_write Y eco_bin7_written}
eco_gate spare_c048_inv0 {A eco_bin7_write Y eco_bin7_not_written}
eco_gate spare_c048_inv1 {A _29998_ Y eco_bin7_expiry_low}
eco_gate spare_c045_or20 {A _25156_ B _25153_ Y eco_bin7_write_state}
eco_gate spare_c048_nor20 {A eco_bin7_expiry_low B eco_bin7_write_state Y eco_bin7_expired}
eco_move eco_bin7_expired {_52329_/A1}
eco_move eco_bin7_write {_51333_/B}
eco_gate spare_c048_aoi210 {B eco_bin7_write Y eco_bin7_not_written_fast}
eco_move eco_bin7_not_written_fast {remap6505/B}
eco_move eco_bin7_written {
  _51383_/C1 _51335_/A2 _51341_/C1 _51346_/B2 _51349_/C1 _51354_/B2 _51357_/C1 _51362_/B2
  _51365_/C1 _51372_/B2 _51375_/B2 _51380_/B2 _51390_/B2 _51394_/B2 _51397_/C1 _51402_/A2
}
eco_move eco_bin7_not_written {
  _51334_/A1 _51342_/B2 _51345_/C1 _51350_/B3 _51353_/C1 _51358_/B2 _51361_/C1 _51366_/B3
  _51371_/C1 _51374_/C1 _51379_/C1 _51384_/B3 _51389_/C1 _51393_/C1 _51398_/B2 _51401_/C1
}

# Busy bins
#
# Each bin's busy flag is a spare flop loaded with the flag's next value, so that its QN is the
# flag's complement as in the synthesized netlist. An AOI21 of QN and the bin's no-write decode,
# with the clear as its third input, gives that value. The clear is the allocate net ORed with the
# core reset, as a NAND2 of the complements where the allocate net has one. Bin 5's cluster has no
# AOI21 left and builds it from a NOR2 pair. A third gate ANDs the flag with the bin's open decode
# for the tree below.
#
# Every net that the change taps is one without wires above M4 where the function has one (the
# layout buffers net5730 to net5734, net8805 for the reset's complement, net6064 and net6065 for
# the reset, bin 1's state bits),
# because a net that gains a pin is routed again on M2 to M4 alone and would lose its upper wires.
# Bin 3's allocate has no such net, and it takes net5714, whose upper pieces the idle timeout's
# branch cuts take away already.

# Bin 0
eco_gate spare_c029_nand20 {A net5730 B net6064 Y eco_bin0_busy_clear}
eco_gate spare_c029_aoi210 {A1 spare_c029_flop0_q A2 eco_bin0_not_written B eco_bin0_busy_clear Y eco_bin0_busy_next}
eco_gate spare_c029_flop0 {D eco_bin0_busy_next}
eco_gate spare_c029_oai210 {A1 spare_c029_flop0_q A2 _29903_ B spare_c029_high Y eco_bin0_busy_open}

# Bin 1
eco_gate spare_c042_or20 {A net5732 B net8805 Y eco_bin1_busy_clear}
eco_gate spare_c042_aoi210 {A1 spare_c042_flop0_q A2 eco_bin1_not_written B eco_bin1_busy_clear Y eco_bin1_busy_next}
eco_gate spare_c042_flop0 {D eco_bin1_busy_next}
eco_gate spare_c042_nor20 {A spare_c042_flop0_q B _06499_ Y eco_bin1_busy_state0}
eco_gate spare_c042_nand20 {A eco_bin1_busy_state0 B _06500_ Y eco_bin1_busy_open_low}

# Bin 2, with the AOI21 of cluster c041
eco_gate spare_c043_nand20 {A _18925_ B net6064 Y eco_bin2_busy_clear}
eco_gate spare_c041_aoi210 {A1 spare_c043_flop0_q A2 eco_bin2_not_written B eco_bin2_busy_clear Y eco_bin2_busy_next}
eco_gate spare_c043_flop0 {D eco_bin2_busy_next}
eco_gate spare_c043_oai210 {A1 spare_c043_flop0_q A2 _29893_ B spare_c043_high Y eco_bin2_busy_open}

# Bin 3
eco_gate spare_c017_nand20 {A net5714 B net6064 Y eco_bin3_busy_clear}
eco_gate spare_c017_aoi210 {A1 spare_c017_flop0_q A2 eco_bin3_not_written B eco_bin3_busy_clear Y eco_bin3_busy_next}
eco_gate spare_c017_flop0 {D eco_bin3_busy_next}
eco_gate spare_c017_xnor20 {A _28930_ Y eco_bin3_not_open}
eco_gate spare_c017_oai210 {A1 spare_c017_flop0_q A2 eco_bin3_not_open B spare_c017_high Y eco_bin3_busy_open}

# Bin 4
eco_gate spare_c045_nand20 {A _18957_ B net6065 Y eco_bin4_busy_clear}
eco_gate spare_c045_aoi210 {A1 spare_c045_flop0_q A2 eco_bin4_not_written B eco_bin4_busy_clear Y eco_bin4_busy_next}
eco_gate spare_c045_flop0 {D eco_bin4_busy_next}
eco_gate spare_c045_oai210 {A1 spare_c045_flop0_q A2 _09362_ B spare_c045_high Y eco_bin4_busy_open}

# Bin 5, the AOI21 as a NOR2 of the flag and the write, then a NOR2 with the clear
eco_gate spare_c046_or20 {A _18975_ B net8805 Y eco_bin5_busy_clear}
eco_gate spare_c046_inv1 {A spare_c046_flop0_q Y eco_bin5_busy}
eco_gate spare_c046_nor20 {A eco_bin5_busy B eco_bin5_written Y eco_bin5_busy_idle}
eco_gate spare_c046_oai210 {A1 eco_bin5_busy_idle A2 eco_bin5_busy_clear B spare_c046_high Y eco_bin5_busy_next}
eco_gate spare_c046_flop0 {D eco_bin5_busy_next}
eco_gate spare_c046_nand20 {A eco_bin5_busy B _09351_ Y eco_bin5_busy_open_low}

# Bin 6
eco_gate spare_c044_xnor20 {A net5734 Y eco_bin6_not_allocated}
eco_gate spare_c047_nand20 {A eco_bin6_not_allocated B net6065 Y eco_bin6_busy_clear}
eco_gate spare_c047_aoi210 {A1 spare_c047_flop0_q A2 eco_bin6_not_written B eco_bin6_busy_clear Y eco_bin6_busy_next}
eco_gate spare_c047_flop0 {D eco_bin6_busy_next}
eco_gate spare_c047_oai210 {A1 spare_c047_flop0_q A2 _29900_ B spare_c047_high Y eco_bin6_busy_open}

# Bin 7, with the AOI21 of cluster c044. Its allocate net has no complement, so the XNOR2 with
# its input tied low inverts it.
eco_gate spare_c048_xnor20 {A _19009_ Y eco_bin7_not_allocated}
eco_gate spare_c048_nand20 {A eco_bin7_not_allocated B net6065 Y eco_bin7_busy_clear}
eco_gate spare_c044_aoi210 {A1 spare_c048_flop0_q A2 eco_bin7_not_written B eco_bin7_busy_clear Y eco_bin7_busy_next}
eco_gate spare_c048_flop0 {D eco_bin7_busy_next}
eco_gate spare_c041_xnor20 {A _09135_ Y eco_bin7_not_open}
eco_gate spare_c048_oai210 {A1 spare_c048_flop0_q A2 eco_bin7_not_open B spare_c048_high Y eco_bin7_busy_open}

# At least six bins open and busy, with no bin closed or launching, ORed into the close of the
# oldest bin. The eight busy-and-open signals (bins 1 and 5 in complement) form four pairs, A (bins
# 0 and 3), B (2 and 4), C (6 and 7) and D (1 and 5), each with a flag that neither of its bins is
# missing. Six or more are busy when at most one pair misses a bin, or when at most two pairs miss
# one and no pair misses both. The first two terms count the pairs that miss a bin (at most one,
# at most two), the third finds a pair that misses both, and the close then takes the complement
# of the launch-pending net (_29891_), which the waiting shader's close has from its AND3. The OR
# takes over the close net (_29892_) from that AND3, so that the net's eight loads keep their
# wires. Cluster c013, south of the bins' clusters, gives the gates that these have no more of.
eco_gate spare_c016_and20 {A eco_bin0_busy_open B eco_bin3_busy_open Y eco_pair03_full}
eco_gate spare_c041_and20 {A eco_bin2_busy_open B eco_bin4_busy_open Y eco_pair24_full}
eco_gate spare_c048_and20 {A eco_bin6_busy_open B eco_bin7_busy_open Y eco_pair67_full}
eco_gate spare_c042_oai210 {A1 eco_bin1_busy_open_low A2 eco_bin5_busy_open_low B spare_c042_high Y eco_pair15_full}
eco_gate spare_c016_nand20 {A eco_pair03_full B eco_pair24_full Y eco_pairs_ab_some}
eco_gate spare_c016_nor20 {A eco_pair03_full B eco_pair24_full Y eco_pairs_ab_both}
eco_gate spare_c044_nand20 {A eco_pair67_full B eco_pair15_full Y eco_pairs_cd_some}
eco_gate spare_c043_nor20 {A eco_pair67_full B eco_pair15_full Y eco_pairs_cd_both}
eco_gate spare_c044_and20 {A eco_pairs_cd_both B eco_pairs_ab_some Y eco_pairs_cd_ab}
eco_gate spare_c016_aoi210 {A1 eco_pairs_ab_both A2 eco_pairs_cd_some B eco_pairs_cd_ab Y eco_pairs_two}
eco_gate spare_c013_or20 {A eco_pairs_ab_both B eco_pairs_cd_both Y eco_pairs_both}
eco_gate spare_c013_aoi210 {A1 eco_pairs_ab_some A2 eco_pairs_cd_some B eco_pairs_both Y eco_pairs_one}
eco_gate spare_c016_xnor20 {A eco_bin0_busy_open B eco_bin3_busy_open Y eco_pair03_same}
eco_gate spare_c042_xnor20 {A eco_pair03_same B eco_pair03_full Y eco_pair03_any}
eco_gate spare_c016_oai210 {A1 eco_bin2_busy_open A2 eco_bin4_busy_open B eco_pair03_any Y eco_pairs_ab_empty}
eco_gate spare_c013_nand20 {A eco_bin1_busy_open_low B eco_bin5_busy_open_low Y eco_pair15_any}
eco_gate spare_c013_oai210 {A1 eco_bin6_busy_open A2 eco_bin7_busy_open B eco_pair15_any Y eco_pairs_cd_empty}
eco_gate spare_c013_nor20 {A eco_pairs_ab_empty B eco_pairs_cd_empty Y eco_pairs_none_empty}
eco_gate spare_c013_and20 {A eco_pairs_two B eco_pairs_none_empty Y eco_busy_six_of_two}
eco_gate spare_c044_oai210 {A1 eco_pairs_one A2 eco_busy_six_of_two B _29891_ Y eco_busy_close_low}
eco_gate spare_c016_inv0 {A eco_busy_close_low Y eco_busy_close}
eco_move eco_close_waiting {_52221_/Y}
eco_gate spare_c016_or20 {A eco_close_waiting B eco_busy_close Y _29892_}
