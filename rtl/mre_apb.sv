module mre_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  // registers are words, byte lanes come from the strobes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  logic       sel_pin;
  logic       enable_pin;
  logic       responded;
  logic       ack_sync;
  logic [1:0] warm;
  logic       ack_clear;
  logic       waiting;
  logic       raise;
  logic       done;
  logic       refuse;

  mre_sync u_ack_sync (
    .clk     (pclk),
    .rst_n   (rst_n),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  // ack is taken as low only once the synchronizer has sampled it on two edges after reset
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 2'b00;
    end else begin
      warm <= {warm[0], 1'b1};
    end
  end

  assign ack_clear = warm[1] & ~ack_sync;

  // transfer control
  // a transfer is also taken from its access phase, because its setup phase may have passed
  // while this domain was in reset. an answered transfer is ignored until the pins leave it.
  assign waiting = ~req & sel_pin & ~(responded & enable_pin);
  assign raise = waiting & core_rst_n & ack_clear;
  assign done = req & ack_sync;
  assign refuse = (req | waiting) & ~core_rst_n;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      sel_pin <= 1'b0;
      enable_pin <= 1'b0;
      responded <= 1'b0;
      req <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      sel_pin <= apb_sel;
      enable_pin <= apb_enable;
      responded <= done | refuse | (responded & enable_pin);
      req <= raise | (req & ~done & ~refuse);
      apb_ready <= done | refuse;
      apb_slverr <= done ? resp_error : refuse;
      apb_rdata <= done ? resp_rdata : 32'd0;
    end
  end

  // request held for the core, loaded as req rises
  always_ff @(posedge pclk) begin
    if (raise) begin
      req_addr <= apb_addr[11:2];
      req_write <= apb_write;
      req_wdata <= apb_wdata;
      req_strb <= apb_strb;
    end
  end

endmodule
