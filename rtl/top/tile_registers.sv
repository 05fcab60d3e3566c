// Core-side register block. A request is popped from the request FIFO as
// two words, decoded and performed, and its response is pushed back as two
// words. Bank windows are read through each partition's 16-bit readout, low
// half first; the address is held for three cycles before the data is taken.
module tile_registers (
  input  logic          clk,
  input  logic          reset_n,
  output logic          core_ready,

  input  logic [2:0]    request_count,
  input  logic [31:0]   request_word,
  output logic          request_pop,

  input  logic [2:0]    response_space,
  output logic          response_push,
  output logic [31:0]   response_word,

  output logic          bist_go,
  output logic [3:0]    bist_banks,
  output logic [3:0]    bist_length,
  output logic [207:0]  bist_elements,
  input  logic          bist_busy,
  input  logic          bist_done,
  input  logic [3:0]    bist_fail,

  output logic [3:0]    inject_load,
  output logic [3:0]    inject_enable,
  output logic [8:0]    inject_first,
  output logic [8:0]    inject_second,
  output logic          inject_double,
  input  logic [3:0]    inject_armed,

  output logic [7:0]    cfg_addr,
  input  logic [63:0]   cfg_rdata,
  output logic [7:0]    cfg_clear
);

  localparam logic [3:0]  NODE_ADDRESS = 4'h2;
  localparam logic [1:0]  KIND_RESPONSE = 2'd2;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_NOREG = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h4C32_5444;
  localparam int          LOG_DEPTH = 6;
  localparam logic [1:0]  CFG_WAIT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    EXECUTE,
    READ_LOW,
    READ_HIGH,
    RESPOND,
    RESPOND_DATA
  } state_t;

  state_t      state;
  logic [2:0]  control;
  logic [7:0]  address_low;
  logic [1:0]  sequence_number;
  logic [31:0] data;
  logic [9:0]  address;
  logic        write;
  logic [1:0]  bank;
  logic [6:0]  offset;
  logic        window;
  logic        window_listed;
  logic        element_address;
  logic [3:0]  element_index;
  logic [1:0]  status;
  logic [31:0] read_data;
  logic [1:0]  wait_count;
  logic        status_read;
  logic [15:0] bank_rdata;
  logic [3:0]  overflow;
  logic [1:0]  inject_bank;
  logic [12:0] element [16];

  // Address decode
  assign address         = {control[1:0], address_low};
  assign write           = control[2];
  assign window          = (address[9:7] >= 3'd2) && (address[9:7] <= 3'd5);
  assign bank            = 2'(address[9:7] - 3'd2);
  assign offset          = address[6:0];
  assign element_address = (address[9:4] == 6'h01);
  assign element_index   = address[3:0];

  always_comb begin
    window_listed = (offset == 7'h00) || (offset == 7'h01) || (offset == 7'h02) || (offset == 7'h04) || (offset == 7'h05);
    for (int entry = 0; entry < LOG_DEPTH; entry++) begin
      if ((offset >= 7'(16 + 16 * entry)) && (offset <= 7'(25 + 16 * entry))) begin
        window_listed = 1'b1;
      end
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_element
    assign bist_elements[13*index +: 13] = element[index];
  end

  assign bank_rdata = cfg_rdata[16*bank +: 16];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      overflow[index] = cfg_rdata[16*index + 2];
    end
  end

  assign request_pop = ((state == IDLE) && (request_count >= 3'd2)) || (state == FETCH);

  // Request handling
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state           <= IDLE;
      core_ready      <= 1'b0;
      control         <= 3'd0;
      address_low     <= 8'd0;
      sequence_number <= 2'd0;
      data            <= 32'd0;
      status          <= STATUS_OK;
      read_data       <= 32'd0;
      wait_count      <= 2'd0;
      status_read     <= 1'b0;
      cfg_addr        <= 8'd0;
      cfg_clear       <= 8'd0;
      bist_go         <= 1'b0;
      bist_banks      <= 4'd0;
      bist_length     <= 4'd0;
      inject_load     <= 4'd0;
      inject_enable   <= 4'd0;
      inject_first    <= 9'd0;
      inject_second   <= 9'd0;
      inject_double   <= 1'b0;
      inject_bank     <= 2'd0;
      response_push   <= 1'b0;
      response_word   <= 32'd0;
      for (int index = 0; index < 16; index++) begin
        element[index] <= 13'd0;
      end
    end else begin
      core_ready    <= 1'b1;
      cfg_clear     <= 8'd0;
      bist_go       <= 1'b0;
      inject_load   <= 4'd0;
      response_push <= 1'b0;
      case (state)
        IDLE: begin
          if (request_count >= 3'd2) begin
            state           <= FETCH;
            control         <= request_word[2:0];
            address_low     <= request_word[15:8];
            sequence_number <= request_word[17:16];
          end
        end

        FETCH: begin
          state <= EXECUTE;
          data  <= request_word;
        end

        EXECUTE: begin
          state       <= RESPOND;
          status      <= STATUS_OK;
          read_data   <= data;
          status_read <= 1'b0;
          if (window && window_listed) begin
            if (write) begin
              if (offset == 7'h01) begin
                cfg_clear[2*bank] <= 1'b1;
              end
              if (offset == 7'h02) begin
                cfg_clear[2*bank + 1] <= 1'b1;
              end
            end else begin
              state      <= READ_LOW;
              cfg_addr   <= {offset, 1'b0};
              wait_count <= 2'd0;
            end
          end else if (element_address) begin
            if (write) begin
              element[element_index] <= data[12:0];
            end else begin
              read_data <= {19'd0, element[element_index]};
            end
          end else begin
            case (address)
              10'h000: begin
                if (!write) begin
                  read_data <= ID_VALUE;
                end
              end
              10'h004: begin
                if (!write) begin
                  read_data <= {28'd0, bist_banks};
                end else if (!bist_busy) begin
                  bist_banks <= data[3:0];
                  bist_go    <= data[8];
                end
              end
              10'h005: begin
                if (!write) begin
                  state       <= READ_LOW;
                  status_read <= 1'b1;
                  cfg_addr    <= 8'd0;
                  wait_count  <= 2'd0;
                end
              end
              10'h006: begin
                if (!write) begin
                  read_data <= {28'd0, bist_length};
                end else begin
                  bist_length <= data[3:0];
                end
              end
              10'h007: begin
                if (!write) begin
                  read_data <= {7'd0, inject_armed[inject_bank], 2'd0, inject_bank, 1'b0, inject_double, inject_second, inject_first};
                end else begin
                  inject_first  <= data[8:0];
                  inject_second <= data[17:9];
                  inject_double <= data[18];
                  inject_bank   <= data[21:20];
                  inject_load   <= 4'hF;
                  for (int index = 0; index < 4; index++) begin
                    inject_enable[index] <= data[24] && (data[21:20] == 2'(index));
                  end
                end
              end
              default: begin
                status    <= STATUS_NOREG;
                read_data <= 32'd0;
              end
            endcase
          end
        end

        READ_LOW: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == CFG_WAIT) begin
            wait_count <= 2'd0;
            if (status_read) begin
              state     <= RESPOND;
              read_data <= {20'd0, overflow, bist_fail, 2'd0, bist_done, bist_busy};
            end else begin
              state           <= READ_HIGH;
              read_data[15:0] <= bank_rdata;
              cfg_addr        <= {offset, 1'b1};
            end
          end
        end

        READ_HIGH: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == CFG_WAIT) begin
            state            <= RESPOND;
            read_data[31:16] <= bank_rdata;
          end
        end

        RESPOND: begin
          if (response_space >= 3'd2) begin
            state         <= RESPOND_DATA;
            response_push <= 1'b1;
            response_word <= {22'd0, sequence_number, NODE_ADDRESS, KIND_RESPONSE, status};
          end
        end

        default: begin
          state         <= IDLE;
          response_push <= 1'b1;
          response_word <= read_data;
        end
      endcase
    end
  end

endmodule
