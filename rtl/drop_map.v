// Drop marks of the 1,024 hypotheses, in clock-gated groups of 16.
module drop_map (
  input             clk,
  input             reset,
  input             test_enable,
  input  [3:0]      mark_write,       // one per bank
  input  [31:0]     mark_word,        // bank b at 8b
  input  [3:0]      mark_value,
  output [1023:0]   marks
);

  genvar group;
  genvar bit_index;

  generate
    for (group = 0; group < 64; group = group + 1) begin : gen_group
      wire [3:0]  hit;
      wire        group_clk;
      reg  [15:0] bits;

      // Word w of bank b is hypothesis 4w + b, so group g holds words 4g to 4g + 3.
      assign hit[0] = mark_write[0] & (mark_word[7:2] == group);
      assign hit[1] = mark_write[1] & (mark_word[15:10] == group);
      assign hit[2] = mark_write[2] & (mark_word[23:18] == group);
      assign hit[3] = mark_write[3] & (mark_word[31:26] == group);

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((|hit) | reset),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : gen_bit
        localparam integer BANK = bit_index % 4;
        localparam integer WORD = bit_index / 4;

        always @(posedge group_clk) begin
          if (reset)
            bits[bit_index] <= 1'b0;
          else if (hit[BANK] && mark_word[BANK*8 +: 2] == WORD[1:0])
            bits[bit_index] <= mark_value[BANK];
        end
      end

      assign marks[group*16 +: 16] = bits;
    end
  endgenerate

endmodule
