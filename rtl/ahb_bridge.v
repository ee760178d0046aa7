// AHB-Lite subordinate that hands each transfer to the core clock domain.
module ahb_bridge (
  input             hclk,
  input             hresetn,
  input             test_enable,

  // AHB-Lite subordinate
  input             hsel,
  input      [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [1:0]  htrans,
  input             hwrite,
  input      [2:0]  hsize,
  input      [2:0]  hburst,
  input      [3:0]  hprot,
  input             hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [31:0] hwdata,
  input             hready,
  output reg        hreadyout,
  output reg        hresp,
  output reg [31:0] hrdata,

  // Handshake with the core
  output reg        bridge_req,
  output reg [15:0] bridge_addr,
  output reg        bridge_write,
  output reg [31:0] bridge_wdata,
  input             core_ack,
  input      [31:0] core_rdata,
  input             core_error,
  input             core_reset_flag
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] DATA   = 3'd1;
  localparam [2:0] START  = 3'd2;
  localparam [2:0] WAIT   = 3'd3;
  localparam [2:0] ERROR1 = 3'd4;

  localparam [2:0] SETTLED = 3'd4;

  wire reset = ~hresetn;

  reg [2:0] state;
  reg [2:0] settle_count;

  wire ack_sync;
  wire flag_sync;

  // CORE SIGNALS
  sync_2ff #(.WIDTH(2)) u_core_sync (
    .clk   (hclk),
    .reset (reset),
    .d     ({core_ack, core_reset_flag}),
    .q     ({ack_sync, flag_sync})
  );

  // ADDRESS PHASE
  wire transfer = hsel & hready & htrans[1];
  wire word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  wire accept = (state == IDLE) & transfer & word_access & ~flag_sync;
  wire take_wdata = (state == DATA) & bridge_write;
  wire answer = (state == WAIT) & ~flag_sync & ack_sync;

  // After its own reset the bridge waits a few cycles before it raises a
  // request, so that an acknowledge still on its way from a handshake begun
  // before the reset has passed the synchronizer and is seen.
  wire core_free = (settle_count == SETTLED) & ~ack_sync;

  // HANDSHAKE
  always @(posedge hclk) begin
    if (reset) begin
      state <= IDLE;
      settle_count <= 3'd0;
      bridge_req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      if (settle_count != SETTLED)
        settle_count <= settle_count + 3'd1;

      case (state)
        IDLE: begin
          hreadyout <= ~transfer;
          hresp <= transfer & (~word_access | flag_sync);
          if (transfer & (~word_access | flag_sync))
            state <= ERROR1;
          else if (transfer)
            state <= DATA;
        end

        DATA: begin
          state <= START;
        end

        START: begin
          if (flag_sync) begin
            hresp <= 1'b1;
            state <= ERROR1;
          end else if (core_free) begin
            bridge_req <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (flag_sync) begin
            bridge_req <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR1;
          end else if (ack_sync) begin
            bridge_req <= 1'b0;
            hreadyout <= ~core_error;
            hresp <= core_error;
            state <= core_error ? ERROR1 : IDLE;
          end
        end

        // ERROR1, second cycle of the response next
        default: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD TRANSFER
  wire address_clk;
  wire wdata_clk;
  wire rdata_clk;

  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (accept | reset),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (take_wdata | reset),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (answer | reset),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always @(posedge address_clk) begin
    if (reset) begin
      bridge_addr <= 16'd0;
      bridge_write <= 1'b0;
    end else begin
      bridge_addr <= haddr;
      bridge_write <= hwrite;
    end
  end

  always @(posedge wdata_clk) begin
    if (reset)
      bridge_wdata <= 32'd0;
    else
      bridge_wdata <= hwdata;
  end

  always @(posedge rdata_clk) begin
    if (reset)
      hrdata <= 32'd0;
    else
      hrdata <= core_rdata;
  end

endmodule
