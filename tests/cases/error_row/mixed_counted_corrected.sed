# CORRECTED counter counts every response with a corrected word
s/^    \.count_event ((|rsp_corrected) & ~(|rsp_uncorrectable)),$/    .count_event (|rsp_corrected),/
