// Ring node on the ring clock. Packets are framed by the length that their
// header gives; read and write packets for this node are assembled and
// either served here (RATE, CAPTURE), answered RESET while the core is in
// reset, or passed to the core through the request FIFO. Every other byte
// is forwarded two cycles after it was taken. Responses from the core are
// unloaded from the response FIFO into a holding register first, so that
// once the first byte is sent the whole response follows whatever the core
// does.
module ring_node (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        core_ready,

  output logic        request_load,
  output logic [47:0] request_packet,
  input  logic [1:0]  request_sequence,

  input  logic [4:0]  response_count,
  input  logic [2:0]  response_offset,
  input  logic [7:0]  response_byte,
  output logic        response_pop,

  output logic        write_rate,
  output logic        write_capture,
  output logic        write_rate_value,
  output logic [2:0]  write_pulses,
  output logic [7:0]  write_settle,
  input  logic        rate_select,
  input  logic [2:0]  capture_pulses,
  input  logic [7:0]  capture_settle
);

  localparam logic [3:0] NODE_ADDRESS = 4'h2;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;

  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  bytes_left;
  logic        taking;
  logic [2:0]  position;
  logic        header_byte;
  logic [1:0]  header_kind;
  logic        header_taken;
  logic        forward;
  logic        take;
  logic        last_byte;
  logic        dropped;
  logic [7:0]  header;
  logic [7:0]  address;
  logic [31:0] data;
  logic        packet_done;
  logic [9:0]  register_address;
  logic        local_register;
  logic [31:0] local_read_data;
  logic        outstanding;
  logic        abandon;
  logic        unload_pop;
  logic [7:0]  unload_header;
  logic [1:0]  unload_tag;
  logic [31:0] unload_data;
  logic        unload_last;
  logic        send_request;
  logic [39:0] send_response;
  logic        sending;
  logic [39:0] response;
  logic [2:0]  send_count;

  // Input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_data  <= 8'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // Framing
  assign header_byte  = (bytes_left == 3'd0);
  assign header_kind  = in_data[3:2];
  assign header_taken = (in_data[7:4] == NODE_ADDRESS) && !header_kind[1];
  assign take         = in_valid && (header_byte ? header_taken : taking);
  assign forward      = in_valid && !take;
  assign last_byte    = in_valid && !header_byte && (bytes_left == 3'd1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bytes_left <= 3'd0;
      taking     <= 1'b0;
      position   <= 3'd0;
    end else if (in_valid) begin
      if (header_byte) begin
        taking   <= header_taken;
        position <= 3'd1;
        case (header_kind)
          2'd1:    bytes_left <= 3'd5;
          2'd2:    bytes_left <= 3'd4;
          default: bytes_left <= 3'd1;
        endcase
      end else begin
        bytes_left <= bytes_left - 3'd1;
        position   <= position + 3'd1;
      end
    end
  end

  // Byte assembler
  // A packet is dropped, and later answered RESET, if the core was seen in
  // reset at any time while it arrived.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      header      <= 8'd0;
      address     <= 8'd0;
      data        <= 32'd0;
      dropped     <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      packet_done <= take && last_byte;
      if (take && header_byte) begin
        header  <= in_data;
        data    <= 32'd0;
        dropped <= !core_ready;
      end else begin
        if (!core_ready) begin
          dropped <= 1'b1;
        end
        if (take) begin
          case (position)
            3'd1:    address       <= in_data;
            3'd2:    data[7:0]     <= in_data;
            3'd3:    data[15:8]    <= in_data;
            3'd4:    data[23:16]   <= in_data;
            default: data[31:24]   <= in_data;
          endcase
        end
      end
    end
  end

  // Local registers
  assign register_address = {header[1:0], address};
  assign local_register   = (register_address == 10'h001) || (register_address == 10'h002);
  assign local_read_data  = (register_address == 10'h001) ? {31'd0, rate_select} : {16'd0, capture_settle, 5'd0, capture_pulses};

  assign write_rate       = packet_done && header[2] && (register_address == 10'h001);
  assign write_capture    = packet_done && header[2] && (register_address == 10'h002);
  assign write_rate_value = data[0];
  assign write_pulses     = data[2:0];
  assign write_settle     = data[15:8];

  // Requests to the core
  assign request_load   = packet_done && !local_register && !dropped && core_ready;
  assign request_packet = {data, address, header};

  // Response unload
  // A response is two words: the header byte and the echoed sequence
  // number, then the data. It is taken only when complete, and bytes left
  // from a response cut by a ring reset are read out and discarded.
  assign unload_pop  = (response_offset != 3'd0) ? (response_count != 5'd0) : (response_count >= 5'd8);
  assign unload_last = unload_pop && (response_offset == 3'd7);
  assign abandon     = outstanding && !core_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unload_header <= 8'd0;
      unload_tag    <= 2'd0;
      unload_data   <= 32'd0;
    end else if (unload_pop) begin
      case (response_offset)
        3'd0:    unload_header       <= response_byte;
        3'd1:    unload_tag          <= response_byte[1:0];
        3'd4:    unload_data[7:0]    <= response_byte;
        3'd5:    unload_data[15:8]   <= response_byte;
        3'd6:    unload_data[23:16]  <= response_byte;
        3'd7:    unload_data[31:24]  <= response_byte;
        default: unload_data         <= unload_data;
      endcase
    end
  end

  assign response_pop = unload_pop;

  // Outstanding request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= 1'b0;
    end else if (request_load) begin
      outstanding <= 1'b1;
    end else if (abandon) begin
      outstanding <= 1'b0;
    end else if (unload_last && unload_tag == request_sequence) begin
      outstanding <= 1'b0;
    end
  end

  // Answer selection
  always_comb begin
    send_request  = 1'b0;
    send_response = {32'd0, NODE_ADDRESS, KIND_RESPONSE, STATUS_RESET};
    if (packet_done && local_register) begin
      send_request  = 1'b1;
      send_response = {header[2] ? data : local_read_data, NODE_ADDRESS, KIND_RESPONSE, STATUS_OK};
    end else if (packet_done && (dropped || !core_ready)) begin
      send_request  = 1'b1;
    end else if (abandon) begin
      send_request  = 1'b1;
    end else if (outstanding && unload_last && unload_tag == request_sequence) begin
      send_request  = 1'b1;
      send_response = {response_byte, unload_data[23:0], unload_header};
    end
  end

  // Holding register and output
  // Forwarded bytes take the output first. The ring master keeps one
  // transaction outstanding, so within the protocol they never meet a
  // response.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sending        <= 1'b0;
      response       <= 40'd0;
      send_count     <= 3'd0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      if (send_request && !sending) begin
        sending    <= 1'b1;
        response   <= send_response;
        send_count <= 3'd0;
      end
      if (forward) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= in_data;
      end else if (sending) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= response[7:0];
        response       <= {8'd0, response[39:8]};
        send_count     <= send_count + 3'd1;
        if (send_count == 3'd4) begin
          sending <= 1'b0;
        end
      end else begin
        ring_out_valid <= 1'b0;
      end
    end
  end

endmodule
