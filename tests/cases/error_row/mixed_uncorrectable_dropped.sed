# UNCORRECTABLE flag left as it was by a response that also has a corrected word
s/^  assign uncorrectable_event = |d_uncorrectable;$/  assign uncorrectable_event = (|d_uncorrectable) \& ~(|d_corrected);/
