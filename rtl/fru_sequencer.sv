// Bank initialization and BIST start sequence

module fru_sequencer
  import fru_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic bist_request,
  input  logic core_idle,
  output logic mbist_start,
  input  logic mbist_running,
  output logic bank_init_start,
  input  logic bank_init_busy,
  output logic stage_reset,
  output logic hold,
  output logic init_busy,
  output logic refused
);

  // Cycles from closing the ingress to the idle check: a flit accepted on the closing edge
  // reaches the drain's idle flag three edges later.
  localparam int CLOSE_WAIT = 6;
  localparam int START_WAIT = 3;

  typedef enum logic [2:0] {
    SEQ_INIT_START,
    SEQ_INIT_WAIT,
    SEQ_READY,
    SEQ_CLOSE,
    SEQ_RUN
  } seq_state_t;

  seq_state_t state;
  logic [2:0] wait_count;
  logic       request_prev;
  logic       request;
  logic       pending;
  logic       after_run;

  // Rising edge of the synchronized TAP request
  assign request = bist_request & ~request_prev;

  always_ff @(posedge clk) begin
    request_prev <= bist_request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_INIT_START;
      wait_count <= '0;
      mbist_start <= 1'b0;
      bank_init_start <= 1'b0;
      stage_reset <= 1'b0;
      refused <= 1'b0;
      pending <= 1'b0;
      after_run <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      bank_init_start <= 1'b0;
      stage_reset <= 1'b0;
      if (clear) begin
        refused <= 1'b0;
      end
      case (state)
        SEQ_INIT_START: begin
          bank_init_start <= 1'b1;
          wait_count <= 3'(START_WAIT);
          state <= SEQ_INIT_WAIT;
          if (request && !after_run) begin
            pending <= 1'b1;
          end
        end
        SEQ_INIT_WAIT: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else if (!bank_init_busy) begin
            state <= SEQ_READY;
            after_run <= 1'b0;
          end
          if (request && !after_run) begin
            pending <= 1'b1;
          end
        end
        SEQ_READY: begin
          if (request || pending) begin
            pending <= 1'b0;
            wait_count <= 3'(CLOSE_WAIT);
            state <= SEQ_CLOSE;
          end
        end
        SEQ_CLOSE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else if (core_idle) begin
            mbist_start <= 1'b1;
            refused <= 1'b0;
            wait_count <= 3'(START_WAIT);
            state <= SEQ_RUN;
          end else begin
            refused <= 1'b1;
            state <= SEQ_READY;
          end
        end
        SEQ_RUN: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else if (!mbist_running) begin
            stage_reset <= 1'b1;
            after_run <= 1'b1;
            state <= SEQ_INIT_START;
          end
        end
        default: begin
          state <= SEQ_INIT_START;
        end
      endcase
    end
  end

  // Close the ingress from a request until the banks are ready again
  assign hold = (state != SEQ_READY);
  assign init_busy = (state == SEQ_INIT_START) | (state == SEQ_INIT_WAIT);

endmodule
