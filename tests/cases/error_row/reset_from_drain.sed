# ERROR_ROW reset from the drained reset, which the direct reset of test mode bypasses
/^  assign uncorrectable_event/,/^    end else begin$/ s/\breset_n\b/drain_reset_n/g
