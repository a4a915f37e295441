// every register of merger_bank_copy except h_words
`define BANK_COPY_STATE(copy) { \
    copy.h_state, copy.d_state, \
    copy.h_region, copy.h_slot, copy.h_header, copy.h_channel, copy.h_mapped, copy.h_last_index, \
    copy.h_last_empty, copy.h_one_word, copy.h_latest, copy.h_good, \
    copy.d_region, copy.d_slot, copy.d_header, copy.d_channel, copy.d_last_index, copy.d_last_empty, \
    copy.d_one_word, copy.d_latest, copy.d_words, copy.d_good, \
    copy.d_written, copy.d_next_read, copy.d_send_index, copy.d_outstanding, \
    copy.buffer_word[0], copy.buffer_word[1], copy.buffer_word[2], copy.buffer_word[3], \
    copy.buffer_head, copy.buffer_tail, copy.buffer_count, \
    copy.op_request_held, copy.op_read_held, copy.op_commit_held, copy.op_channel_held, copy.op_number_held, \
    copy.op_bit_held, copy.fetch_flight, copy.fetch_wait, \
    copy.h_cut_seen, copy.d_bad_seen, copy.d_cut_seen}

// the outputs of merger_bank_copy
`define BANK_COPY_OUTPUTS { \
    ready, read_want, read_slot, read_address, \
    op_request, op_read, op_commit, op_channel, op_mapped, op_number, op_bit, \
    candidate_valid, candidate_plain, candidate_clear, candidate_kept, candidate_data, candidate_empty, \
    candidate_start, candidate_end, candidate_error, candidate_channel, \
    finish, finish_region, dropped, dropped_region}
