// March C- address and operation sequencer

module fru_mbist_march #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              active,
  output logic              ce,
  output logic              we,
  output logic [ADDR_W-1:0] addr,
  output logic              data,
  output logic              check,
  output logic              expected
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]        element;
  logic              second;
  logic [2:0]        element_next;
  logic              second_next;
  logic              active_next;
  logic [ADDR_W-1:0] addr_next;
  logic              two_ops;
  logic              last_addr;

  // Find where the current element ends
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign last_addr = (element == 3'd3 || element == 3'd4) ? addr == '0 : addr == '1;

  // Step to the next operation
  always_comb begin
    active_next = active;
    element_next = element;
    second_next = 1'b0;
    addr_next = addr;
    if (!active) begin
      if (start) begin
        active_next = 1'b1;
        element_next = 3'd0;
        addr_next = '0;
      end
    end else if (two_ops && !second) begin
      second_next = 1'b1;
    end else if (!last_addr) begin
      addr_next = (element == 3'd3 || element == 3'd4) ? addr - 1'b1 : addr + 1'b1;
    end else if (element == LAST_ELEMENT) begin
      active_next = 1'b0;
    end else begin
      element_next = element + 3'd1;
      addr_next = (element == 3'd2 || element == 3'd3) ? '1 : '0;
    end
  end

  // Hold the operation presented to the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      addr <= '0;
      ce <= 1'b0;
      we <= 1'b0;
      data <= 1'b0;
    end else begin
      active <= active_next;
      element <= element_next;
      second <= second_next;
      addr <= addr_next;
      ce <= active_next;
      we <= active_next && (element_next == 3'd0 || second_next);
      data <= element_next[0];
    end
  end

  // Compare in the cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      check <= ce && !we;
      expected <= ~element[0];
    end
  end

endmodule
