module fpr_ahb_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        h_up,
  output logic        h_req,
  output logic [15:2] h_addr,
  output logic        h_write,
  output logic [31:0] h_wdata,
  input  logic        c_ack,
  input  logic [31:0] c_rdata,
  input  logic        c_error,
  input  logic        c_ready,
  input  logic        c_link_ready
);

  logic ack_sync;
  logic core_ready;
  logic ready_last;
  logic ready_fell;
  logic link_ready;
  logic issued;
  logic issue;
  logic [1:0] up_delay;
  logic transfer;
  logic legal;
  logic mapped;
  logic reject;
  logic acknowledged;

  // levels and acknowledge from core_clk
  fpr_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (c_ack),
    .q     (ack_sync)
  );

  // core ready runs through hresetn, so a core reset that comes while a
  // transfer waits for the link after hresetn is still seen. it is known two
  // hclk cycles after the core reset has cleared c_ready at power-up.
  fpr_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (c_ready),
    .q     (core_ready)
  );

  fpr_sync u_link_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (c_link_ready),
    .q     (link_ready)
  );

  // the core side of the link leaves reset through its own synchronizer of
  // this register, so hresetn itself stays an hclk-synchronous input
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      h_up <= 1'b0;
    end else begin
      h_up <= 1'b1;
    end
  end

  // address phase decode
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  always_comb begin
    case (ahb_haddr[15:12])
      4'h0:
        mapped = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[6:2] <= 5'd24);
      4'h1, 4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd:
        mapped = 1'b1;
      default:
        mapped = 1'b0;
    endcase
  end

  // a transfer that arrives before the link is up waits for it and lets the
  // core answer it, unless core ready falls before it is issued
  assign reject = ~legal | ~mapped | (link_ready & ~core_ready);
  assign ready_fell = ready_last & ~core_ready;
  assign acknowledged = issued & (ack_sync == h_req);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= core_ready;
    end
  end

  // a read is issued in its address phase, a write in its data phase
  assign issue = ahb_hreadyout ? transfer & ~reject & ~ahb_hwrite & link_ready
                               : ~ahb_hresp & ~issued & ~ready_fell & link_ready;

  // hreadyout and hresp encode the state: idle 1/0, wait 0/0, error 0/1 then 1/1
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      issued <= 1'b0;
    end else if (ahb_hreadyout) begin
      if (transfer & reject) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (transfer) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
        issued <= issue;
      end else begin
        ahb_hresp <= 1'b0;
      end
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (!issued & ready_fell) begin
      ahb_hresp <= 1'b1;
    end else if (!issued) begin
      issued <= issue;
    end else if (acknowledged) begin
      ahb_hreadyout <= ~c_error;
      ahb_hresp <= c_error;
      issued <= 1'b0;
    end
  end

  // h_req has no reset of its own. it clears at the third or fourth hclk
  // edge after hresetn asserts, when the core side of the link is already in
  // reset, so the core never takes the fall for a new request.
  always_ff @(posedge hclk) begin
    up_delay <= {up_delay[0], h_up};
  end

  always_ff @(posedge hclk) begin
    if (!up_delay[1]) begin
      h_req <= 1'b0;
    end else if (issue) begin
      h_req <= ~h_req;
    end
  end

  // held request data, which hresetn leaves alone because the core may be
  // copying it when the reset asserts
  always_ff @(posedge hclk) begin
    if (transfer & ~reject) begin
      h_addr <= ahb_haddr[15:2];
      h_write <= ahb_hwrite;
    end
  end

  // write data is taken in the data phase, when the request is issued
  always_ff @(posedge hclk) begin
    if (~ahb_hreadyout & ~ahb_hresp & ~issued & ~ready_fell & link_ready & h_write) begin
      h_wdata <= ahb_hwdata;
    end
  end

  // read data from the acknowledge until the next completion
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (~ahb_hreadyout & ~ahb_hresp & acknowledged & ~h_write) begin
      ahb_hrdata <= c_rdata;
    end
  end

endmodule
