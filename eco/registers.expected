# Registers that the mixed-quad change adds, removes or changes, by name against the release-1.1 netlist
# (scripts/eco_cones.py compares the two synthesized netlists; the ECO stage stops on any other list)

# capture registers of read-data bit 60 of the high-half record macros, removed in 1.1 with their load
added u_records.bank[0].u_hi.read_data[60]
added u_records.bank[1].u_hi.read_data[60]
added u_records.bank[2].u_hi.read_data[60]
added u_records.bank[3].u_hi.read_data[60]
added u_records.bank[4].u_hi.read_data[60]
added u_records.bank[5].u_hi.read_data[60]
added u_records.bank[6].u_hi.read_data[60]
added u_records.bank[7].u_hi.read_data[60]

# gather: record bit 124 through the crossbar's lane registers and the output register
added u_gather.lane_record[0].u_record.chunk[3].stored[124]
added u_gather.lane_record[1].u_record.chunk[3].stored[124]
added u_gather.lane_record[2].u_record.chunk[3].stored[124]
added u_gather.lane_record[3].u_record.chunk[3].stored[124]
added u_gather.lane_record[4].u_record.chunk[3].stored[124]
added u_gather.lane_record[5].u_record.chunk[3].stored[124]
added u_gather.lane_record[6].u_record.chunk[3].stored[124]
added u_gather.lane_record[7].u_record.chunk[3].stored[124]
added u_gather.u_output.chunk[11].stored[380]
added u_gather.u_output.chunk[15].stored[508]
added u_gather.u_output.chunk[19].stored[636]
added u_gather.u_output.chunk[23].stored[764]
added u_gather.u_output.chunk[27].stored[892]
added u_gather.u_output.chunk[31].stored[1020]
added u_gather.u_output.chunk[3].stored[124]
added u_gather.u_output.chunk[7].stored[252]

# compactor: the mixed flags beside the lanes, and slot bit 94 of the rank slots
added u_compactor.u_group_mixed.chunk[0].stored[0]
added u_compactor.u_group_mixed.chunk[0].stored[1]
added u_compactor.u_group_mixed.chunk[0].stored[2]
added u_compactor.u_group_mixed.chunk[0].stored[3]
added u_compactor.u_group_mixed.chunk[0].stored[4]
added u_compactor.u_group_mixed.chunk[0].stored[5]
added u_compactor.u_group_mixed.chunk[0].stored[6]
added u_compactor.u_group_mixed.chunk[0].stored[7]
added u_compactor.u_group_mixed.chunk[0].u_gate.u_icg
added u_compactor.u_stage1_mixed.chunk[0].stored[0]
added u_compactor.u_stage1_mixed.chunk[0].stored[1]
added u_compactor.u_stage1_mixed.chunk[0].stored[2]
added u_compactor.u_stage1_mixed.chunk[0].stored[3]
added u_compactor.u_stage1_mixed.chunk[0].stored[4]
added u_compactor.u_stage1_mixed.chunk[0].stored[5]
added u_compactor.u_stage1_mixed.chunk[0].stored[6]
added u_compactor.u_stage1_mixed.chunk[0].stored[7]
added u_compactor.u_stage1_mixed.chunk[0].u_gate.u_icg
added u_compactor.u_stage2_mixed.chunk[0].stored[0]
added u_compactor.u_stage2_mixed.chunk[0].stored[1]
added u_compactor.u_stage2_mixed.chunk[0].stored[2]
added u_compactor.u_stage2_mixed.chunk[0].stored[3]
added u_compactor.u_stage2_mixed.chunk[0].stored[4]
added u_compactor.u_stage2_mixed.chunk[0].stored[5]
added u_compactor.u_stage2_mixed.chunk[0].stored[6]
added u_compactor.u_stage2_mixed.chunk[0].stored[7]
added u_compactor.u_stage2_mixed.chunk[0].u_gate.u_icg
added u_compactor.u_stage3.chunk[11].stored[190]
added u_compactor.u_stage3.chunk[17].stored[286]
added u_compactor.u_stage3.chunk[23].stored[382]
added u_compactor.u_stage3.chunk[29].stored[478]
added u_compactor.u_stage3.chunk[35].stored[574]
added u_compactor.u_stage3.chunk[41].stored[670]
added u_compactor.u_stage3.chunk[47].stored[766]
added u_compactor.u_stage3.chunk[53].stored[862]
added u_compactor.u_stage3.chunk[5].stored[94]

# writer: reserved input bit 124 of each quad loses its load in the input and skid registers
removed u_writer.u_input.chunk[11].stored[380]
removed u_writer.u_input.chunk[15].stored[508]
removed u_writer.u_input.chunk[3].stored[124]
removed u_writer.u_input.chunk[7].stored[252]
removed u_writer.u_skid_first.chunk[11].stored[380]
removed u_writer.u_skid_first.chunk[15].stored[508]
removed u_writer.u_skid_first.chunk[3].stored[124]
removed u_writer.u_skid_first.chunk[7].stored[252]
removed u_writer.u_skid_second.chunk[11].stored[380]
removed u_writer.u_skid_second.chunk[15].stored[508]
removed u_writer.u_skid_second.chunk[3].stored[124]
removed u_writer.u_skid_second.chunk[7].stored[252]

# writer: the record-write registers of bit 124 take the flag
changed u_writer.bank[0].u_write.chunk[3].stored[124]
changed u_writer.bank[1].u_write.chunk[3].stored[124]
changed u_writer.bank[2].u_write.chunk[3].stored[124]
changed u_writer.bank[3].u_write.chunk[3].stored[124]
changed u_writer.bank[4].u_write.chunk[3].stored[124]
changed u_writer.bank[5].u_write.chunk[3].stored[124]
changed u_writer.bank[6].u_write.chunk[3].stored[124]
changed u_writer.bank[7].u_write.chunk[3].stored[124]

# compactor: merge ranks, counts and the full flags of stage 2, which now exclude mixed quads
changed u_compactor.stage2_count_a[0]
changed u_compactor.stage2_count_a[1]
changed u_compactor.stage2_count_a[2]
changed u_compactor.stage2_count_a[3]
changed u_compactor.stage2_count_b[0]
changed u_compactor.stage2_count_b[1]
changed u_compactor.stage2_count_b[2]
changed u_compactor.stage2_count_b[3]
changed u_compactor.stage2_full[0]
changed u_compactor.stage2_full[1]
changed u_compactor.stage2_full[2]
changed u_compactor.stage2_full[3]
changed u_compactor.stage2_full[4]
changed u_compactor.stage2_full[5]
changed u_compactor.stage2_full[6]
changed u_compactor.stage2_full[7]
changed u_compactor.stage2_place_a[1][0]
changed u_compactor.stage2_place_a[1][1]
changed u_compactor.stage2_place_a[2][0]
changed u_compactor.stage2_place_a[2][1]
changed u_compactor.stage2_place_a[2][2]
changed u_compactor.stage2_place_a[3][0]
changed u_compactor.stage2_place_a[3][1]
changed u_compactor.stage2_place_a[3][2]
changed u_compactor.stage2_place_a[3][3]
changed u_compactor.stage2_place_a[4][0]
changed u_compactor.stage2_place_a[4][1]
changed u_compactor.stage2_place_a[4][2]
changed u_compactor.stage2_place_a[4][3]
changed u_compactor.stage2_place_a[4][4]
changed u_compactor.stage2_place_a[5][0]
changed u_compactor.stage2_place_a[5][1]
changed u_compactor.stage2_place_a[5][2]
changed u_compactor.stage2_place_a[5][3]
changed u_compactor.stage2_place_a[5][4]
changed u_compactor.stage2_place_a[5][5]
changed u_compactor.stage2_place_a[6][0]
changed u_compactor.stage2_place_a[6][1]
changed u_compactor.stage2_place_a[6][2]
changed u_compactor.stage2_place_a[6][3]
changed u_compactor.stage2_place_a[6][4]
changed u_compactor.stage2_place_a[6][5]
changed u_compactor.stage2_place_a[6][6]
changed u_compactor.stage2_place_a[7][0]
changed u_compactor.stage2_place_a[7][1]
changed u_compactor.stage2_place_a[7][2]
changed u_compactor.stage2_place_a[7][3]
changed u_compactor.stage2_place_a[7][4]
changed u_compactor.stage2_place_a[7][5]
changed u_compactor.stage2_place_a[7][6]
changed u_compactor.stage2_place_a[7][7]
changed u_compactor.stage2_place_b[1][0]
changed u_compactor.stage2_place_b[1][1]
changed u_compactor.stage2_place_b[2][0]
changed u_compactor.stage2_place_b[2][1]
changed u_compactor.stage2_place_b[2][2]
changed u_compactor.stage2_place_b[3][0]
changed u_compactor.stage2_place_b[3][1]
changed u_compactor.stage2_place_b[3][2]
changed u_compactor.stage2_place_b[3][3]
changed u_compactor.stage2_place_b[4][0]
changed u_compactor.stage2_place_b[4][1]
changed u_compactor.stage2_place_b[4][2]
changed u_compactor.stage2_place_b[4][3]
changed u_compactor.stage2_place_b[4][4]
changed u_compactor.stage2_place_b[5][0]
changed u_compactor.stage2_place_b[5][1]
changed u_compactor.stage2_place_b[5][2]
changed u_compactor.stage2_place_b[5][3]
changed u_compactor.stage2_place_b[5][4]
changed u_compactor.stage2_place_b[5][5]
changed u_compactor.stage2_place_b[6][0]
changed u_compactor.stage2_place_b[6][1]
changed u_compactor.stage2_place_b[6][2]
changed u_compactor.stage2_place_b[6][3]
changed u_compactor.stage2_place_b[6][4]
changed u_compactor.stage2_place_b[6][5]
changed u_compactor.stage2_place_b[6][6]
changed u_compactor.stage2_place_b[7][0]
changed u_compactor.stage2_place_b[7][1]
changed u_compactor.stage2_place_b[7][2]
changed u_compactor.stage2_place_b[7][3]
changed u_compactor.stage2_place_b[7][4]
changed u_compactor.stage2_place_b[7][5]
changed u_compactor.stage2_place_b[7][6]
changed u_compactor.stage2_place_b[7][7]
changed u_compactor.stage2_trailing_full
changed u_compactor.stage2_trailing_rank_a[0]
changed u_compactor.stage2_trailing_rank_a[1]
changed u_compactor.stage2_trailing_rank_a[2]
changed u_compactor.stage2_trailing_rank_b[0]
changed u_compactor.stage2_trailing_rank_b[1]
changed u_compactor.stage2_trailing_rank_b[2]

# compactor: bit 94 of the warp and final registers, which held 0 in 1.1
changed u_compactor.u_final.chunk[11].stored[190]
changed u_compactor.u_final.chunk[17].stored[286]
changed u_compactor.u_final.chunk[23].stored[382]
changed u_compactor.u_final.chunk[29].stored[478]
changed u_compactor.u_final.chunk[35].stored[574]
changed u_compactor.u_final.chunk[41].stored[670]
changed u_compactor.u_final.chunk[47].stored[766]
changed u_compactor.u_final.chunk[5].stored[94]
changed u_compactor.u_warp.chunk[11].stored[190]
changed u_compactor.u_warp.chunk[17].stored[286]
changed u_compactor.u_warp.chunk[23].stored[382]
changed u_compactor.u_warp.chunk[29].stored[478]
changed u_compactor.u_warp.chunk[35].stored[574]
changed u_compactor.u_warp.chunk[41].stored[670]
changed u_compactor.u_warp.chunk[47].stored[766]
changed u_compactor.u_warp.chunk[5].stored[94]
