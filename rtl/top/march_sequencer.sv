// March sequencer. A program takes the selected banks through bist_request,
// clears their results once all of them belong to BIST, and then broadcasts
// elements 0 to LENGTH one at a time, starting the next only when every
// selected bank has reported the current one done. At the end the banks are
// released, and the program counts as done once all of them are back.
module march_sequencer (
  input  logic          clk,
  input  logic          reset_n,

  input  logic          start,
  input  logic [3:0]    banks,
  input  logic [3:0]    length,
  input  logic [207:0]  elements,
  output logic          busy,
  output logic          done,

  output logic [3:0]    bist_request,
  input  logic [3:0]    bist_owned,
  output logic [3:0]    bist_clear,
  output logic [3:0]    bist_start,
  output logic [3:0]    bist_element,
  output logic          bist_down,
  output logic [1:0]    bist_background,
  output logic [1:0]    bist_op_count,
  output logic [7:0]    bist_ops,
  input  logic [3:0]    bist_done
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    RUN,
    WAIT,
    RELEASE
  } state_t;

  state_t      state;
  logic [3:0]  selected;
  logic [3:0]  last_element;
  logic [3:0]  finished;
  logic [3:0]  finished_next;
  logic [12:0] element;

  assign element       = elements[13*bist_element +: 13];
  assign finished_next = finished | (bist_done & selected);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state           <= IDLE;
      selected        <= 4'd0;
      last_element    <= 4'd0;
      finished        <= 4'd0;
      busy            <= 1'b0;
      done            <= 1'b0;
      bist_request    <= 4'd0;
      bist_clear      <= 4'd0;
      bist_start      <= 4'd0;
      bist_element    <= 4'd0;
      bist_down       <= 1'b0;
      bist_background <= 2'd0;
      bist_op_count   <= 2'd0;
      bist_ops        <= 8'd0;
    end else begin
      bist_clear <= 4'd0;
      bist_start <= 4'd0;
      case (state)
        IDLE: begin
          if (start) begin
            state        <= TAKE;
            selected     <= banks;
            last_element <= length;
            bist_request <= banks;
            busy         <= 1'b1;
            done         <= 1'b0;
          end
        end
        TAKE: begin
          if ((bist_owned & selected) == selected) begin
            state        <= RUN;
            bist_clear   <= selected;
            bist_element <= 4'd0;
          end
        end
        RUN: begin
          state           <= WAIT;
          finished        <= 4'd0;
          bist_start      <= selected;
          bist_down       <= element[0];
          bist_background <= element[2:1];
          bist_op_count   <= element[4:3];
          bist_ops        <= element[12:5];
        end
        WAIT: begin
          finished <= finished_next;
          if (finished_next == selected) begin
            if (bist_element == last_element) begin
              state        <= RELEASE;
              bist_request <= 4'd0;
            end else begin
              state        <= RUN;
              bist_element <= bist_element + 4'd1;
            end
          end
        end
        default: begin
          if ((bist_owned & selected) == 4'd0) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
