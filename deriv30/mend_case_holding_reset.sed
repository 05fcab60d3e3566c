/^  always_ff @(posedge clk) begin$/{
N
s/^  always_ff @(posedge clk) begin\n    if (unload_pop) begin$/  always_ff @(posedge clk or negedge reset_n) begin\n    if (!reset_n) begin\n      unload_header <= 8'd0;\n      unload_tag    <= 2'd0;\n      unload_data   <= 32'd0;\n    end else if (unload_pop) begin/
}
