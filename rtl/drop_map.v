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

  // WRITE DECODE
  // Word w of bank b is hypothesis 4w + b, so group g holds words 4g to 4g + 3
  // of every bank. Reset writes zero through the same path as a mark.
  wire [63:0] group_hit [0:3];
  wire [3:0]  word_hit [0:3];
  wire [3:0]  value = mark_value & ~{4{reset}};

  genvar b;
  genvar group;
  genvar bit_index;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_decode
      assign group_hit[b] = {63'd0, mark_write[b]} << mark_word[b*8 + 2 +: 6];
      assign word_hit[b] = 4'd1 << mark_word[b*8 +: 2];
    end
  endgenerate

  // MARKS
  generate
    for (group = 0; group < 64; group = group + 1) begin : gen_group
      wire        group_clk;
      reg  [15:0] bits;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_hit[0][group] | group_hit[1][group] | group_hit[2][group] | group_hit[3][group] | reset),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
      );

      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : gen_bit
        localparam integer BANK = bit_index % 4;
        localparam integer WORD = bit_index / 4;

        wire select = (group_hit[BANK][group] & word_hit[BANK][WORD]) | reset;

        always @(posedge group_clk) begin
          if (select)
            bits[bit_index] <= value[BANK];
        end
      end

      assign marks[group*16 +: 16] = bits;
    end
  endgenerate

endmodule
