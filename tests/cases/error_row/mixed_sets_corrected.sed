# CORRECTED flag set by any corrected word, an uncorrectable one beside it or not
s/^  assign corrected_event = (|d_corrected) & ~(|d_uncorrectable);$/  assign corrected_event = |d_corrected;/
