// Bank event counter

module fru_bank_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [1:0]  step,
  output logic [31:0] count
);

  logic [15:0] low_sum;
  logic        low_top_ones;
  logic        high_carry;

  // Split the add in halves. The carry into the upper half comes from a register that holds whether bits
  // 15:1 are all ones, so that no carry chain runs through all 32 bits. A step of 1 carries from 0xFFFF, a
  // step of 2 from 0xFFFE.
  assign low_sum = count[15:0] + 16'(step);
  assign high_carry = low_top_ones & (step[1] | (step[0] & count[0]));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
      low_top_ones <= 1'b0;
    end else begin
      count[15:0] <= low_sum;
      low_top_ones <= &low_sum[15:1];
      count[31:16] <= count[31:16] + 16'(high_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (step != 2'd3)
        else $error("fru_bank_counter: step of 3");
    end
  end

endmodule
