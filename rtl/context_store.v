// Context word store with its access arbiter.
module context_store (
  input          clk,
  input          reset,
  input          test_enable,
  input          back_req,
  input  [7:0]   back_ctx,
  input  [127:0] back_word,
  input          fetch_req,
  input  [7:0]   fetch_ctx,
  output         fetch_grant,
  input          store_req,
  input          store_write,
  input  [7:0]   store_ctx,
  input  [127:0] store_wdata,
  output reg     store_ack,
  output [127:0] store_rdata,
  input          walk_req,
  input  [7:0]   walk_ctx,
  output         walk_grant,
  output [127:0] rdata,
  output         written,
  output [7:0]   written_ctx
);

  // ARBITER
  // Write-back first, then the prefetch, the host and the walker. A host
  // access is served once, because its request stays up until the ack.
  reg host_busy;

  wire host_grant = store_req & ~host_busy & ~back_req & ~fetch_req;

  assign fetch_grant = fetch_req & ~back_req;
  assign walk_grant = walk_req & ~back_req & ~fetch_req & ~(store_req & ~host_busy);

  always @(posedge clk) begin
    if (reset) begin
      host_busy <= 1'b0;
      store_ack <= 1'b0;
    end else begin
      host_busy <= host_grant;
      store_ack <= host_grant;
    end
  end

  // MACRO PORT
  wire         host_write = host_grant & store_write;
  wire         access = back_req | fetch_grant | host_grant | walk_grant;
  wire         write = back_req | host_write;
  wire [7:0]   address = back_req    ? back_ctx  :
                         fetch_grant ? fetch_ctx :
                         host_grant  ? store_ctx : walk_ctx;
  wire [127:0] write_data = back_req ? back_word : store_wdata;

  assign written = write;
  assign written_ctx = address;
  assign store_rdata = rdata;

  sram_256x128 u_store (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (access),
    .we          (write),
    .addr        (address),
    .wdata       (write_data),
    .rdata       (rdata)
  );

endmodule
