// gazipur-osd top level
module gazipur_osd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  // video
  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [119:0] vin_data,
  input  logic [15:0]  vin_tag,
  input  logic         vin_sof,
  input  logic         vin_eol,
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [119:0] vout_data,
  output logic         vout_sof,
  output logic         vout_eol,
  // segment stream
  input  logic         seg_tvalid,
  output logic         seg_tready,
  input  logic [63:0]  seg_tdata,
  input  logic         seg_tuser,
  input  logic         seg_tlast,
  input  logic [4:0]   seg_tdest,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic       intake_rst_n;
  logic       xbar_rst_n;
  logic       regs_rst_n;
  logic       compositor_rst_n;
  logic [7:0] slice_rst_n;
  logic       apb_rst_n;
  logic       apb_core_reset;

  // bridge to register file
  logic        bridge_req;
  logic        bridge_write;
  logic [9:0]  bridge_word;
  logic [29:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  // segment bus, from the intake and after the centre register
  logic [7:0]  intake_seg_valid;
  logic [63:0] intake_seg_data;
  logic        intake_seg_last;
  logic [4:0]  intake_seg_box;
  logic [7:0]  seg_valid;
  logic [7:0]  seg_ready;
  logic [63:0] seg_data;
  logic        seg_last;
  logic [4:0]  seg_box;

  // lane status and events
  logic [7:0]  lane_busy;
  logic [7:0]  lane_overflow;
  logic [7:0]  lane_error;
  logic [7:0]  label_start;
  logic [31:0] label_age;
  logic [7:0]  label_done;
  logic        drop_no_lane;
  logic        drop_stray;
  logic        drop_bad_box;

  // lane writes
  logic [7:0]       wr_valid;
  logic [7:0]       wr_ready;
  logic [7:0][13:0] wr_addr;
  logic [7:0][63:0] wr_data;

  // bank writes
  logic [7:0]       bank_wr_valid;
  logic [7:0]       bank_wr_ready;
  logic [7:0][10:0] bank_wr_addr;
  logic [7:0][63:0] bank_wr_data;

  // overlay reads
  logic [7:0]       bank_rd_valid;
  logic [10:0]      bank_rd_addr;
  logic [7:0]       rd_valid;
  logic [7:0][63:0] rd_data;

  // box configuration
  logic [17:0][12:0] box_x;
  logic [17:0][12:0] box_y;
  logic [17:0]       box_enable;
  logic [17:0]       box_opaque;
  logic [17:0][3:0]  box_window;
  logic [17:0][29:0] box_glyph;
  logic [17:0][29:0] box_panel;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  osd_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .intake_rst_n    (intake_rst_n),
    .xbar_rst_n      (xbar_rst_n),
    .regs_rst_n      (regs_rst_n),
    .compositor_rst_n(compositor_rst_n),
    .slice_rst_n     (slice_rst_n),
    .apb_rst_n       (apb_rst_n),
    .apb_core_reset  (apb_core_reset)
  );

  osd_apb_bridge u_apb_bridge (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_reset (apb_core_reset),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (bridge_req),
    .write      (bridge_write),
    .word       (bridge_word),
    .wdata      (bridge_wdata),
    .ack        (bridge_ack),
    .rdata      (bridge_rdata)
  );

  osd_regs u_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n),
    .scan_en      (scan_en),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_word  (bridge_word),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .lane_busy    (lane_busy),
    .lane_overflow(lane_overflow),
    .lane_error   (lane_error),
    .label_start  (label_start),
    .label_age    (label_age),
    .label_done   (label_done),
    .drop_no_lane (drop_no_lane),
    .drop_stray   (drop_stray),
    .drop_bad_box (drop_bad_box),
    .box_x        (box_x),
    .box_y        (box_y),
    .box_enable   (box_enable),
    .box_opaque   (box_opaque),
    .box_window   (box_window),
    .box_glyph    (box_glyph),
    .box_panel    (box_panel)
  );

  osd_intake u_intake (
    .clk         (clk),
    .rst_n       (intake_rst_n),
    .scan_en     (scan_en),
    .seg_tvalid  (seg_tvalid),
    .seg_tready  (seg_tready),
    .seg_tdata   (seg_tdata),
    .seg_tuser   (seg_tuser),
    .seg_tlast   (seg_tlast),
    .seg_tdest   (seg_tdest),
    .seg_valid   (intake_seg_valid),
    .seg_ready   (seg_ready),
    .seg_data    (intake_seg_data),
    .seg_last    (intake_seg_last),
    .seg_box     (intake_seg_box),
    .lane_busy   (lane_busy),
    .label_start (label_start),
    .label_age   (label_age),
    .label_done  (label_done),
    .lane_error  (lane_error),
    .drop_no_lane(drop_no_lane),
    .drop_stray  (drop_stray),
    .drop_bad_box(drop_bad_box)
  );

  osd_seg_relay u_seg_relay (
    .clk      (clk),
    .rst_n    (intake_rst_n),
    .scan_en  (scan_en),
    .in_valid (intake_seg_valid),
    .in_data  (intake_seg_data),
    .in_last  (intake_seg_last),
    .in_box   (intake_seg_box),
    .out_valid(seg_valid),
    .out_data (seg_data),
    .out_last (seg_last),
    .out_box  (seg_box)
  );

  osd_xbar u_xbar (
    .clk          (clk),
    .rst_n        (xbar_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_ready(bank_wr_ready),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data)
  );

  osd_compositor u_compositor (
    .clk          (clk),
    .rst_n        (compositor_rst_n),
    .scan_en      (scan_en),
    .vin_valid    (vin_valid),
    .vin_ready    (vin_ready),
    .vin_data     (vin_data),
    .vin_tag      (vin_tag),
    .vin_sof      (vin_sof),
    .vin_eol      (vin_eol),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_data    (vout_data),
    .vout_sof     (vout_sof),
    .vout_eol     (vout_eol),
    .box_x        (box_x),
    .box_y        (box_y),
    .box_enable   (box_enable),
    .box_opaque   (box_opaque),
    .box_window   (box_window),
    .box_glyph    (box_glyph),
    .box_panel    (box_panel),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
  );

  // slices
  osd_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (),
    .seg_valid    (seg_valid[0]),
    .seg_ready    (seg_ready[0]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[0]),
    .wr_ready     (wr_ready[0]),
    .wr_addr      (wr_addr[0]),
    .wr_data      (wr_data[0]),
    .bank_wr_valid(bank_wr_valid[0]),
    .bank_wr_ready(bank_wr_ready[0]),
    .bank_wr_addr (bank_wr_addr[0]),
    .bank_wr_data (bank_wr_data[0]),
    .bank_rd_valid(bank_rd_valid[0]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .lane_busy    (lane_busy[0]),
    .lane_overflow(lane_overflow[0])
  );

  osd_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (),
    .seg_valid    (seg_valid[1]),
    .seg_ready    (seg_ready[1]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[1]),
    .wr_ready     (wr_ready[1]),
    .wr_addr      (wr_addr[1]),
    .wr_data      (wr_data[1]),
    .bank_wr_valid(bank_wr_valid[1]),
    .bank_wr_ready(bank_wr_ready[1]),
    .bank_wr_addr (bank_wr_addr[1]),
    .bank_wr_data (bank_wr_data[1]),
    .bank_rd_valid(bank_rd_valid[1]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .lane_busy    (lane_busy[1]),
    .lane_overflow(lane_overflow[1])
  );

  osd_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (),
    .seg_valid    (seg_valid[2]),
    .seg_ready    (seg_ready[2]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[2]),
    .wr_ready     (wr_ready[2]),
    .wr_addr      (wr_addr[2]),
    .wr_data      (wr_data[2]),
    .bank_wr_valid(bank_wr_valid[2]),
    .bank_wr_ready(bank_wr_ready[2]),
    .bank_wr_addr (bank_wr_addr[2]),
    .bank_wr_data (bank_wr_data[2]),
    .bank_rd_valid(bank_rd_valid[2]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[2]),
    .lane_busy    (lane_busy[2]),
    .lane_overflow(lane_overflow[2])
  );

  osd_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (),
    .seg_valid    (seg_valid[3]),
    .seg_ready    (seg_ready[3]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[3]),
    .wr_ready     (wr_ready[3]),
    .wr_addr      (wr_addr[3]),
    .wr_data      (wr_data[3]),
    .bank_wr_valid(bank_wr_valid[3]),
    .bank_wr_ready(bank_wr_ready[3]),
    .bank_wr_addr (bank_wr_addr[3]),
    .bank_wr_data (bank_wr_data[3]),
    .bank_rd_valid(bank_rd_valid[3]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[3]),
    .lane_busy    (lane_busy[3]),
    .lane_overflow(lane_overflow[3])
  );

  osd_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (),
    .seg_valid    (seg_valid[4]),
    .seg_ready    (seg_ready[4]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[4]),
    .wr_ready     (wr_ready[4]),
    .wr_addr      (wr_addr[4]),
    .wr_data      (wr_data[4]),
    .bank_wr_valid(bank_wr_valid[4]),
    .bank_wr_ready(bank_wr_ready[4]),
    .bank_wr_addr (bank_wr_addr[4]),
    .bank_wr_data (bank_wr_data[4]),
    .bank_rd_valid(bank_rd_valid[4]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[4]),
    .rd_data      (rd_data[4]),
    .lane_busy    (lane_busy[4]),
    .lane_overflow(lane_overflow[4])
  );

  osd_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (),
    .seg_valid    (seg_valid[5]),
    .seg_ready    (seg_ready[5]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[5]),
    .wr_ready     (wr_ready[5]),
    .wr_addr      (wr_addr[5]),
    .wr_data      (wr_data[5]),
    .bank_wr_valid(bank_wr_valid[5]),
    .bank_wr_ready(bank_wr_ready[5]),
    .bank_wr_addr (bank_wr_addr[5]),
    .bank_wr_data (bank_wr_data[5]),
    .bank_rd_valid(bank_rd_valid[5]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[5]),
    .rd_data      (rd_data[5]),
    .lane_busy    (lane_busy[5]),
    .lane_overflow(lane_overflow[5])
  );

  osd_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (),
    .seg_valid    (seg_valid[6]),
    .seg_ready    (seg_ready[6]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[6]),
    .wr_ready     (wr_ready[6]),
    .wr_addr      (wr_addr[6]),
    .wr_data      (wr_data[6]),
    .bank_wr_valid(bank_wr_valid[6]),
    .bank_wr_ready(bank_wr_ready[6]),
    .bank_wr_addr (bank_wr_addr[6]),
    .bank_wr_data (bank_wr_data[6]),
    .bank_rd_valid(bank_rd_valid[6]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[6]),
    .rd_data      (rd_data[6]),
    .lane_busy    (lane_busy[6]),
    .lane_overflow(lane_overflow[6])
  );

  osd_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (),
    .seg_valid    (seg_valid[7]),
    .seg_ready    (seg_ready[7]),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_box      (seg_box),
    .wr_valid     (wr_valid[7]),
    .wr_ready     (wr_ready[7]),
    .wr_addr      (wr_addr[7]),
    .wr_data      (wr_data[7]),
    .bank_wr_valid(bank_wr_valid[7]),
    .bank_wr_ready(bank_wr_ready[7]),
    .bank_wr_addr (bank_wr_addr[7]),
    .bank_wr_data (bank_wr_data[7]),
    .bank_rd_valid(bank_rd_valid[7]),
    .bank_rd_addr (bank_rd_addr),
    .rd_valid     (rd_valid[7]),
    .rd_data      (rd_data[7]),
    .lane_busy    (lane_busy[7]),
    .lane_overflow(lane_overflow[7])
  );

endmodule
