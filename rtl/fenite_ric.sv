// Fenite-RIC RF ingress canceller, top level
module fenite_ric #(
  parameter int LANES = 1
) (
  input  logic        tin_valid,
  output logic        tin_ready,
  input  logic [14:0] tin_i,
  input  logic [14:0] tin_q,
  input  logic [1:0]  tin_class,
  input  logic [1:0]  tin_line,
  input  logic        tin_sos,

  output logic        tout_valid,
  input  logic        tout_ready,
  output logic [14:0] tout_i,
  output logic [14:0] tout_q,
  output logic [1:0]  tout_class,
  output logic [1:0]  tout_line,
  output logic        tout_sos,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_n;
  logic prst_n;
  logic run;

  ric_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  ric_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (prst_n)
  );

  // The SRAM enables are cleared by a copy of the core reset that changes only on clock edges,
  // so the asynchronous reset never reaches an SRAM pin inside its hold window.
  ric_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_run_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (rst_n),
    .q     (run)
  );

  // the flow stitches the chains
  assign scan_out = '0;

  // ingress to buffer and detector
  logic        ready_enable;
  logic [1:0]  half_free;
  logic        fill_start;
  logic        fill_half;
  logic [1:0]  fill_line;
  logic        fill_done;
  logic        fill_abort;
  logic [1:0]  abort_line;
  logic        wr_en;
  logic        wr_half;
  logic [9:0]  wr_addr;
  logic [63:0] wr_data;
  logic        det_valid;
  logic [10:0] det_tone;
  logic [14:0] det_i;
  logic [14:0] det_q;
  logic [1:0]  det_class;
  logic        det_half;
  logic [1:0]  det_line;
  logic        det_first;
  logic        det_last;
  logic        det_abort;

  // detector to table
  logic [4*30-1:0]  thresh;
  logic             cand_half;
  logic [15:0]      cand_valid;
  logic [16*11-1:0] cand_peak;
  logic [16*8-1:0]  cand_logpow;
  logic [1:0]       list_ready;
  logic [1:0]       list_overflow;

  // table
  logic             walk_done;
  logic             load_start;
  logic [1:0]       load_line;
  logic             load_done;
  logic             merge_start;
  logic [7:0]       age_limit;
  logic             merge_done;
  logic [4:0]       active_count;
  logic             writeback_start;
  logic             writeback_done;
  logic [15:0]      tbl_valid;
  logic [16*11-1:0] tbl_peak;
  logic [16*4-1:0]  tbl_offset;
  logic [16*16-1:0] tbl_amp_i;
  logic [16*16-1:0] tbl_amp_q;

  // fit
  logic                fit_start;
  logic                fit_half;
  logic                fit_done;
  logic                fit_rd_en;
  logic                fit_rd_half;
  logic [10:0]         fit_rd_tone;
  logic [LANES-1:0]    fit_lane_en;
  logic [LANES*9-1:0]  fit_lane_addr;
  logic [15:0]         fit_lane_y_i;
  logic [15:0]         fit_lane_y_q;
  logic                fit_lane_first;
  logic                fit_lane_last;
  logic [LANES*4-1:0]  fit_lane_offset;
  logic [LANES-1:0]    acc_valid;
  logic [LANES*4-1:0]  acc_offset;
  logic [LANES*35-1:0] acc_c_i;
  logic [LANES*35-1:0] acc_c_q;
  logic [LANES*35-1:0] acc_e;
  logic                res_wr;
  logic [3:0]          res_slot;
  logic [3:0]          res_offset;
  logic [15:0]         res_amp_i;
  logic [15:0]         res_amp_q;

  // subtract and egress
  logic                sub_start;
  logic                sub_half;
  logic                sub_enable;
  logic [1:0]          sub_line;
  logic                sub_issue_done;
  logic                phase_subtract;
  logic                issue_ok;
  logic                issue_tone;
  logic                egress_empty;
  logic                sub_rd_en;
  logic                sub_rd_half;
  logic [10:0]         sub_rd_tone;
  logic [LANES-1:0]    sub_lane_en;
  logic [LANES*9-1:0]  sub_lane_addr;
  logic [LANES*16-1:0] sub_lane_a_i;
  logic [LANES*16-1:0] sub_lane_a_q;
  logic [LANES*33-1:0] lane_prod_i;
  logic [LANES*33-1:0] lane_prod_q;
  logic                res_valid;
  logic [14:0]         res_i;
  logic [14:0]         res_q;
  logic [1:0]          res_class;
  logic [1:0]          res_line;
  logic                res_sos;

  // tone buffer read port
  logic        rd_en;
  logic        rd_half;
  logic [10:0] rd_tone;
  logic        rd_valid;
  logic [31:0] rd_word;

  // kernel writes
  logic        kw_en;
  logic [8:0]  kw_addr;
  logic [31:0] kw_data;

  // crossings
  logic         req_send;
  logic         req_kernel;
  logic [128:0] req_payload;
  logic         req_busy;
  logic         req_done;
  logic         req_err;
  logic         stat_update;
  logic [33:0]  stat_data;
  logic         core_down;
  logic         apb_down;
  logic         cfg_valid;
  logic [128:0] cfg_payload;
  logic         kreq_valid;
  logic [8:0]   kreq_addr;
  logic [31:0]  kreq_data;
  logic         kack;
  logic         kack_err;
  logic         stat_valid;
  logic [33:0]  stat_payload;
  logic         stat_ready;

  // memory self-test
  logic         in_sync;
  logic         in_taken;
  logic         in_sos_flag;
  logic         bist_ready_allow;
  logic         bist_kernel_allow;
  logic         bist_kernel_refuse;
  logic [17:0]  bist_op;
  logic [5:0]   bist_fail;
  logic [351:0] bist_bits;
  logic [LANES-1:0] lane_bist_fail;
  logic [LANES*32-1:0] lane_bist_bits;
  logic         kernel_busy;
  logic [31:0]  bist_rdata;
  logic         bist_claim;
  logic         bist_error;
  logic         bist_irq;

  ric_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .ready_enable (ready_enable & bist_ready_allow),
    .tin_valid    (tin_valid),
    .tin_ready    (tin_ready),
    .tin_i        (tin_i),
    .tin_q        (tin_q),
    .tin_class    (tin_class),
    .tin_line     (tin_line),
    .tin_sos      (tin_sos),
    .half_free    (half_free),
    .fill_start   (fill_start),
    .fill_half    (fill_half),
    .fill_line    (fill_line),
    .fill_done    (fill_done),
    .fill_abort   (fill_abort),
    .abort_line   (abort_line),
    .wr_en        (wr_en),
    .wr_half      (wr_half),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .det_valid    (det_valid),
    .det_tone     (det_tone),
    .det_i        (det_i),
    .det_q        (det_q),
    .det_class    (det_class),
    .det_half     (det_half),
    .det_line     (det_line),
    .det_first    (det_first),
    .det_last     (det_last),
    .det_abort    (det_abort),
    .in_sync      (in_sync),
    .in_taken     (in_taken),
    .in_sos_flag  (in_sos_flag)
  );

  ric_detector u_detector (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .thresh        (thresh),
    .det_valid     (det_valid),
    .det_tone      (det_tone),
    .det_i         (det_i),
    .det_q         (det_q),
    .det_class     (det_class),
    .det_half      (det_half),
    .det_line      (det_line),
    .det_first     (det_first),
    .det_last      (det_last),
    .det_abort     (det_abort),
    .cand_half     (cand_half),
    .cand_valid    (cand_valid),
    .cand_peak     (cand_peak),
    .cand_logpow   (cand_logpow),
    .list_ready    (list_ready),
    .list_overflow (list_overflow)
  );

  // the engine's read port goes to the subtract pass during its phase and to the fit otherwise
  assign rd_en = phase_subtract ? sub_rd_en : fit_rd_en;
  assign rd_half = phase_subtract ? sub_rd_half : fit_rd_half;
  assign rd_tone = phase_subtract ? sub_rd_tone : fit_rd_tone;

  ric_tone_buffer u_tone_buffer (
    .clk      (core_clk),
    .run      (run),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_half  (wr_half),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_half  (rd_half),
    .rd_tone  (rd_tone),
    .rd_valid  (rd_valid),
    .rd_word   (rd_word),
    .bist_op   (bist_op),
    .bist_fail (bist_fail[3:0]),
    .bist_bits (bist_bits[255:0])
  );

  ric_table u_table (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .run             (run),
    .scan_en         (scan_en),
    .walk_done       (walk_done),
    .load_start      (load_start),
    .load_line       (load_line),
    .load_done       (load_done),
    .merge_start     (merge_start),
    .age_limit       (age_limit),
    .merge_done      (merge_done),
    .active_count    (active_count),
    .writeback_start (writeback_start),
    .writeback_done  (writeback_done),
    .cand_valid      (cand_valid),
    .cand_peak       (cand_peak),
    .cand_logpow     (cand_logpow),
    .res_wr          (res_wr),
    .res_slot        (res_slot),
    .res_offset      (res_offset),
    .res_amp_i       (res_amp_i),
    .res_amp_q       (res_amp_q),
    .tbl_valid       (tbl_valid),
    .tbl_peak        (tbl_peak),
    .tbl_offset      (tbl_offset),
    .tbl_amp_i       (tbl_amp_i),
    .tbl_amp_q       (tbl_amp_q),
    .bist_op         (bist_op),
    .bist_fail       (bist_fail[4]),
    .bist_bits       (bist_bits[319:256])
  );

  ric_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .run         (run),
    .scan_en     (scan_en),
    .start       (fit_start),
    .half        (fit_half),
    .tbl_valid   (tbl_valid),
    .tbl_peak    (tbl_peak),
    .done        (fit_done),
    .rd_en       (fit_rd_en),
    .rd_half     (fit_rd_half),
    .rd_tone     (fit_rd_tone),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .lane_en     (fit_lane_en),
    .lane_addr   (fit_lane_addr),
    .lane_y_i    (fit_lane_y_i),
    .lane_y_q    (fit_lane_y_q),
    .lane_first  (fit_lane_first),
    .lane_last   (fit_lane_last),
    .lane_offset (fit_lane_offset),
    .acc_valid   (acc_valid),
    .acc_offset  (acc_offset),
    .acc_c_i     (acc_c_i),
    .acc_c_q     (acc_c_q),
    .acc_e       (acc_e),
    .res_wr      (res_wr),
    .res_slot    (res_slot),
    .res_offset  (res_offset),
    .res_amp_i   (res_amp_i),
    .res_amp_q   (res_amp_q)
  );

  // lanes, requested by the subtract pass during its phase and by the fit otherwise
  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    logic        req_en;
    logic [8:0]  req_addr;
    logic [15:0] req_a_i;
    logic [15:0] req_a_q;

    assign req_en = phase_subtract ? sub_lane_en[n] : fit_lane_en[n];
    assign req_addr = phase_subtract ? sub_lane_addr[n*9 +: 9] : fit_lane_addr[n*9 +: 9];
    assign req_a_i = phase_subtract ? sub_lane_a_i[n*16 +: 16] : fit_lane_y_i;
    assign req_a_q = phase_subtract ? sub_lane_a_q[n*16 +: 16] : fit_lane_y_q;

    ric_lane u_lane (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .run        (run),
      .scan_en    (scan_en),
      .kw_en      (kw_en),
      .kw_addr    (kw_addr),
      .kw_data    (kw_data),
      .req_en     (req_en),
      .req_fit    (!phase_subtract),
      .req_addr   (req_addr),
      .req_a_i    (req_a_i),
      .req_a_q    (req_a_q),
      .req_first  (fit_lane_first),
      .req_last   (fit_lane_last),
      .req_offset (fit_lane_offset[n*4 +: 4]),
      .acc_valid  (acc_valid[n]),
      .acc_offset (acc_offset[n*4 +: 4]),
      .acc_c_i    (acc_c_i[n*35 +: 35]),
      .acc_c_q    (acc_c_q[n*35 +: 35]),
      .acc_e      (acc_e[n*35 +: 35]),
      .prod_i     (lane_prod_i[n*33 +: 33]),
      .prod_q     (lane_prod_q[n*33 +: 33]),
      .bist_op    (bist_op),
      .bist_fail  (lane_bist_fail[n]),
      .bist_bits  (lane_bist_bits[n*32 +: 32])
    );
  end

  ric_subtract #(
    .LANES (LANES)
  ) u_subtract (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .run         (run),
    .start       (sub_start),
    .half        (sub_half),
    .enable      (sub_enable),
    .line        (sub_line),
    .tbl_valid   (tbl_valid),
    .tbl_peak    (tbl_peak),
    .tbl_offset  (tbl_offset),
    .tbl_amp_i   (tbl_amp_i),
    .tbl_amp_q   (tbl_amp_q),
    .issue_ok    (issue_ok),
    .issue_tone  (issue_tone),
    .issue_done  (sub_issue_done),
    .rd_en       (sub_rd_en),
    .rd_half     (sub_rd_half),
    .rd_tone     (sub_rd_tone),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .lane_en     (sub_lane_en),
    .lane_addr   (sub_lane_addr),
    .lane_a_i    (sub_lane_a_i),
    .lane_a_q    (sub_lane_a_q),
    .lane_prod_i (lane_prod_i),
    .lane_prod_q (lane_prod_q),
    .res_valid   (res_valid),
    .res_i       (res_i),
    .res_q       (res_q),
    .res_class   (res_class),
    .res_line    (res_line),
    .res_sos     (res_sos)
  );

  ric_egress u_egress (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .run        (run),
    .res_valid  (res_valid),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_class  (res_class),
    .res_line   (res_line),
    .res_sos    (res_sos),
    .issue_tone (issue_tone),
    .issue_ok   (issue_ok),
    .empty      (egress_empty),
    .tout_valid (tout_valid),
    .tout_ready (tout_ready),
    .tout_i     (tout_i),
    .tout_q     (tout_q),
    .tout_class (tout_class),
    .tout_line  (tout_line),
    .tout_sos   (tout_sos)
  );

  ric_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .run             (run),
    .scan_en         (scan_en),
    .fill_start      (fill_start),
    .fill_half       (fill_half),
    .fill_line       (fill_line),
    .fill_done       (fill_done),
    .fill_abort      (fill_abort),
    .abort_line      (abort_line),
    .half_free       (half_free),
    .ready_enable    (ready_enable),
    .list_ready      (list_ready),
    .list_overflow   (list_overflow),
    .cand_half       (cand_half),
    .walk_done       (walk_done),
    .load_start      (load_start),
    .load_line       (load_line),
    .load_done       (load_done),
    .merge_start     (merge_start),
    .age_limit       (age_limit),
    .merge_done      (merge_done),
    .active_count    (active_count),
    .writeback_start (writeback_start),
    .writeback_done  (writeback_done),
    .fit_start       (fit_start),
    .fit_half        (fit_half),
    .fit_done        (fit_done),
    .sub_start       (sub_start),
    .sub_half        (sub_half),
    .sub_enable      (sub_enable),
    .sub_line        (sub_line),
    .sub_issue_done  (sub_issue_done),
    .egress_empty    (egress_empty),
    .phase_subtract  (phase_subtract),
    .cfg_valid       (cfg_valid),
    .cfg_payload     (cfg_payload),
    .thresh          (thresh),
    .kreq_valid      (kreq_valid),
    .kreq_addr       (kreq_addr),
    .kreq_data       (kreq_data),
    .kack            (kack),
    .kack_err        (kack_err),
    .kw_en           (kw_en),
    .kw_addr         (kw_addr),
    .kw_data         (kw_data),
    .stat_valid      (stat_valid),
    .stat_payload    (stat_payload),
    .stat_ready      (stat_ready),
    .bist_kernel_allow  (bist_kernel_allow),
    .bist_kernel_refuse (bist_kernel_refuse)
  );

  ric_apb_regs u_apb_regs (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req_send    (req_send),
    .req_kernel  (req_kernel),
    .req_payload (req_payload),
    .req_busy    (req_busy),
    .req_done    (req_done),
    .req_err     (req_err),
    .stat_update (stat_update),
    .stat_data   (stat_data),
    .core_down   (core_down),
    .kernel_busy (kernel_busy),
    .bist_rdata  (bist_rdata),
    .bist_claim  (bist_claim),
    .bist_error  (bist_error),
    .bist_irq    (bist_irq)
  );

  ric_cdc u_cdc (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .run          (run),
    .pclk         (pclk),
    .prst_n       (prst_n),
    .req_send     (req_send),
    .req_kernel   (req_kernel),
    .req_payload  (req_payload),
    .req_busy     (req_busy),
    .req_done     (req_done),
    .req_err      (req_err),
    .stat_update  (stat_update),
    .stat_data    (stat_data),
    .core_down    (core_down),
    .cfg_valid    (cfg_valid),
    .cfg_payload  (cfg_payload),
    .kreq_valid   (kreq_valid),
    .kreq_addr    (kreq_addr),
    .kreq_data    (kreq_data),
    .kack         (kack),
    .kack_err     (kack_err),
    .stat_valid   (stat_valid),
    .stat_payload (stat_payload),
    .stat_ready   (stat_ready),
    .apb_down     (apb_down)
  );

  // memory self-test, kernel SRAM of lane 0 as the sixth SRAM
  if (LANES != 1) begin : g_bist_lanes
    $error("the memory self-test reports six SRAMs, so it is built for LANES = 1");
  end

  assign bist_fail[5] = lane_bist_fail[0];
  assign bist_bits[351:320] = lane_bist_bits[31:0];

  ric_bist u_bist (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .apb_down      (apb_down),
    .walk_done     (walk_done),
    .in_sync       (in_sync),
    .in_valid      (in_taken),
    .in_sos        (in_sos_flag),
    .half_free     (half_free),
    .tout_valid    (tout_valid),
    .kw_en         (kw_en),
    .kreq_valid    (kreq_valid),
    .ready_allow   (bist_ready_allow),
    .kernel_allow  (bist_kernel_allow),
    .kernel_refuse (bist_kernel_refuse),
    .op            (bist_op),
    .fail          (bist_fail),
    .bits          (bist_bits),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_down     (core_down),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pready    (apb_pready),
    .kernel_active (kernel_busy),
    .rdata         (bist_rdata),
    .claim         (bist_claim),
    .error         (bist_error),
    .irq           (bist_irq)
  );

endmodule
