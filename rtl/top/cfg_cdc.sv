// Four-phase handshakes from the AHB clock to the core clock with held data.
module cfg_cdc (
  // AHB side
  input  logic             hclk,
  input  logic             ahb_rst_n,        // AHB reset in hclk
  input  logic             core_rst_n_ahb,   // core reset seen in hclk
  input  logic             cfg_start,
  input  logic [7:0]       cfg_addr_in,
  input  logic [31:0]      cfg_data_in,
  input  logic             tbl_start,
  input  logic [1:0]       tbl_sel_in,
  input  logic [11:0]      tbl_index_in,
  input  logic [18:0]      tbl_i_in,
  input  logic [18:0]      tbl_q_in,
  output logic             wr_ready,         // both write channels idle, core out of reset
  output logic             wr_busy,
  input  logic             sts_start,
  input  logic [2:0]       sts_part_in,
  output logic             sts_ready,
  output logic             sts_done,
  output logic [7:0]       sts_value,

  // core side
  input  logic             clk,
  input  logic             rst_n,            // core reset in clk
  input  logic             ahb_rst_n_core,   // AHB reset seen in clk
  input  logic             cfg_hold,         // the sequencer is placing an occasion
  output logic             cfg_valid,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_data,
  output logic             tbl_valid,
  output logic [1:0]       tbl_sel,
  output logic [11:0]      tbl_index,
  output logic [18:0]      tbl_i,
  output logic [18:0]      tbl_q,
  input  logic             tbl_ready,
  input  logic [7:0][7:0]  sts_flags
);

  // Each side clears its handshake flops on either reset, so a transfer cut
  // by a reset ends with both sides idle.
  logic ahb_side_rst_n;
  logic core_side_rst_n;

  assign ahb_side_rst_n = ahb_rst_n & core_rst_n_ahb;
  assign core_side_rst_n = rst_n & ahb_rst_n_core;

  // HELD DATA, AHB SIDE
  // These registers have no reset. They load only through the multiplexer
  // below, which is closed while either side is in reset.
  logic [7:0]  held_cfg_addr;
  logic [31:0] held_cfg_data;
  logic [1:0]  held_tbl_sel;
  logic [11:0] held_tbl_index;
  logic [18:0] held_tbl_i;
  logic [18:0] held_tbl_q;
  logic [2:0]  held_sts_part;
  logic        load_cfg;
  logic        load_tbl;
  logic        load_sts;

  logic cfg_req;
  logic tbl_req;
  logic sts_req;
  logic cfg_ack_sync;
  logic tbl_ack_sync;
  logic sts_ack_sync;
  logic cfg_idle;
  logic tbl_idle;
  logic sts_idle;

  assign cfg_idle = !cfg_req && !cfg_ack_sync;
  assign tbl_idle = !tbl_req && !tbl_ack_sync;
  assign sts_idle = !sts_req && !sts_ack_sync;

  assign wr_ready = ahb_side_rst_n && cfg_idle && tbl_idle;
  assign wr_busy = !(cfg_idle && tbl_idle);
  assign sts_ready = ahb_side_rst_n && sts_idle;

  assign load_cfg = cfg_start && wr_ready;
  assign load_tbl = tbl_start && wr_ready && !cfg_start;
  assign load_sts = sts_start && sts_ready;

  always_ff @(posedge hclk) begin
    if (load_cfg) begin
      held_cfg_addr <= cfg_addr_in;
      held_cfg_data <= cfg_data_in;
    end
    if (load_tbl) begin
      held_tbl_sel <= tbl_sel_in;
      held_tbl_index <= tbl_index_in;
      held_tbl_i <= tbl_i_in;
      held_tbl_q <= tbl_q_in;
    end
    if (load_sts) begin
      held_sts_part <= sts_part_in;
    end
  end

  // REQUESTS, AHB SIDE
  logic cfg_ack;
  logic tbl_ack;
  logic sts_ack;

  always_ff @(posedge hclk) begin
    if (!ahb_side_rst_n) begin
      cfg_req <= 1'b0;
      tbl_req <= 1'b0;
      sts_req <= 1'b0;
    end else begin
      if (load_cfg) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
      if (load_tbl) begin
        tbl_req <= 1'b1;
      end else if (tbl_ack_sync) begin
        tbl_req <= 1'b0;
      end
      if (load_sts) begin
        sts_req <= 1'b1;
      end else if (sts_ack_sync) begin
        sts_req <= 1'b0;
      end
    end
  end

  sync_cell u_cfg_ack_sync (.clk(hclk), .rst_n(ahb_side_rst_n), .d(cfg_ack), .q(cfg_ack_sync));
  sync_cell u_tbl_ack_sync (.clk(hclk), .rst_n(ahb_side_rst_n), .d(tbl_ack), .q(tbl_ack_sync));
  sync_cell u_sts_ack_sync (.clk(hclk), .rst_n(ahb_side_rst_n), .d(sts_ack), .q(sts_ack_sync));

  // STATUS ANSWER
  logic [7:0] held_sts_flags;

  assign sts_done = sts_req && sts_ack_sync;
  assign sts_value = held_sts_flags;

  // CORE SIDE
  logic cfg_req_sync;
  logic tbl_req_sync;
  logic sts_req_sync;

  sync_cell u_cfg_req_sync (.clk(clk), .rst_n(core_side_rst_n), .d(cfg_req), .q(cfg_req_sync));
  sync_cell u_tbl_req_sync (.clk(clk), .rst_n(core_side_rst_n), .d(tbl_req), .q(tbl_req_sync));
  sync_cell u_sts_req_sync (.clk(clk), .rst_n(core_side_rst_n), .d(sts_req), .q(sts_req_sync));

  // configuration write, held back while the sequencer places an occasion
  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (cfg_req_sync && !cfg_ack && !cfg_hold) begin
        cfg_valid <= 1'b1;
        cfg_addr <= held_cfg_addr;
        cfg_data <= held_cfg_data;
        cfg_ack <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // table write, held until the broadcast takes it
  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      tbl_ack <= 1'b0;
      tbl_valid <= 1'b0;
      tbl_sel <= '0;
      tbl_index <= '0;
      tbl_i <= '0;
      tbl_q <= '0;
    end else begin
      if (tbl_req_sync && !tbl_ack && !tbl_valid) begin
        tbl_valid <= 1'b1;
        tbl_sel <= held_tbl_sel;
        tbl_index <= held_tbl_index;
        tbl_i <= held_tbl_i;
        tbl_q <= held_tbl_q;
      end
      if (tbl_valid && tbl_ready) begin
        tbl_valid <= 1'b0;
        tbl_ack <= 1'b1;
      end else if (!tbl_req_sync) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  // status read
  logic load_flags;

  assign load_flags = sts_req_sync && !sts_ack && core_side_rst_n;

  always_ff @(posedge clk) begin
    if (load_flags) begin
      held_sts_flags <= sts_flags[held_sts_part];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      sts_ack <= 1'b0;
    end else begin
      if (sts_req_sync && !sts_ack) begin
        sts_ack <= 1'b1;
      end else if (!sts_req_sync) begin
        sts_ack <= 1'b0;
      end
    end
  end

endmodule
