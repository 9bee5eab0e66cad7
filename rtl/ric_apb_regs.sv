// APB register block on pclk. An access is decoded when it starts and answered from registers in
// its first access cycle, except a KERNEL_DATA write, which holds apb_pready low until the core
// answers it. One request channel carries a dirty configuration first and a waiting kernel word
// after it. Status snapshots from the core load LINE_STATUS and set IRQ_STATUS.
module ric_apb_regs (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  output logic         req_send,
  output logic         req_kernel,
  output logic [128:0] req_payload,
  input  logic         req_busy,
  input  logic         req_done,
  input  logic         req_err,
  input  logic         stat_update,
  input  logic [33:0]  stat_data,
  input  logic         core_down,
  output logic         kernel_busy,
  input  logic [31:0]  bist_rdata,
  input  logic         bist_claim,
  input  logic         bist_error,
  input  logic         bist_irq
);

  localparam logic [31:0] ID_VALUE = 32'h5249_4301;

  // access start and end
  // An access is answered when it starts and written when it ends. A setup phase in the last
  // cycle of the reset synchronizer is thus still answered at once, and its write lands after
  // the registers have left reset. An access phase that was never answered starts late.
  logic kernel_active;
  logic start;
  logic start_write;
  logic end_write;
  logic [9:0] word;

  assign start = apb_psel & ~kernel_active & ~(apb_penable & apb_pready);
  assign start_write = start & apb_pwrite;
  assign end_write = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign word = apb_paddr[11:2];

  // address decode
  logic sel_ctrl;
  logic sel_age_limit;
  logic sel_irq_status;
  logic sel_irq_enable;
  logic [3:0] sel_thresh;
  logic sel_kernel_addr;
  logic sel_kernel_data;
  logic sel_line_status;
  logic sel_id;
  logic mapped;

  assign sel_ctrl = (word == 10'h000);
  assign sel_age_limit = (word == 10'h001);
  assign sel_irq_status = (word == 10'h002);
  assign sel_irq_enable = (word == 10'h003);
  assign sel_thresh[0] = (word == 10'h004);
  assign sel_thresh[1] = (word == 10'h005);
  assign sel_thresh[2] = (word == 10'h006);
  assign sel_thresh[3] = (word == 10'h007);
  assign sel_kernel_addr = (word == 10'h008);
  assign sel_kernel_data = (word == 10'h009);
  assign sel_line_status = (word[9:2] == 8'h04);
  assign sel_id = (word == 10'h03F);
  assign mapped = sel_ctrl | sel_age_limit | sel_irq_status | sel_irq_enable | (|sel_thresh)
                | sel_kernel_addr | sel_kernel_data | sel_line_status | sel_id;

  // register writes
  logic wr_ctrl;
  logic wr_age_limit;
  logic wr_irq_status;
  logic wr_irq_enable;
  logic [3:0] wr_thresh;
  logic wr_kernel_addr;
  logic wr_config;

  assign wr_ctrl = end_write & sel_ctrl;
  assign wr_age_limit = end_write & sel_age_limit;
  assign wr_irq_status = end_write & sel_irq_status;
  assign wr_irq_enable = end_write & sel_irq_enable;
  assign wr_thresh = {4{end_write}} & sel_thresh;
  assign wr_kernel_addr = end_write & sel_kernel_addr;
  assign wr_config = wr_ctrl | wr_age_limit | (|wr_thresh);

  // configuration bank
  logic        ctrl_enable;
  logic [7:0]  age_limit;
  logic [29:0] thresh [4];
  logic        age_limit_clk;
  logic [3:0]  thresh_clk;
  logic        in_reset;

  // The gates of registers with a reset value stay open during reset, so the reset also meets a
  // clock edge. A simulation that starts with the reset already low sees no reset edge otherwise.
  assign in_reset = ~prst_n;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ctrl_enable <= 1'b0;
    end else if (wr_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  ric_clock_gate u_age_limit_gate (
    .clk     (pclk),
    .enable  (wr_age_limit | in_reset),
    .scan_en (scan_en),
    .gclk    (age_limit_clk)
  );

  always_ff @(posedge age_limit_clk or negedge prst_n) begin
    if (!prst_n) begin
      age_limit <= 8'd4;
    end else begin
      age_limit <= apb_pwdata[7:0];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_thresh
    ric_clock_gate u_gate (
      .clk     (pclk),
      .enable  (wr_thresh[n] | in_reset),
      .scan_en (scan_en),
      .gclk    (thresh_clk[n])
    );

    logic [29:0] value;

    always_ff @(posedge thresh_clk[n] or negedge prst_n) begin
      if (!prst_n) begin
        value <= 30'h3FFF_FFFF;
      end else begin
        value <= apb_pwdata[29:0];
      end
    end

    assign thresh[n] = value;
  end

  logic [128:0] config_word;

  assign config_word = {ctrl_enable, age_limit, thresh[3], thresh[2], thresh[1], thresh[0]};

  // interrupt
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  // A set from a snapshot wins over a write-one-to-clear in the same cycle.
  assign irq_set = {3{stat_update}} & {stat_data[0], stat_data[1], stat_data[2]};
  assign irq_clear = {3{wr_irq_status}} & apb_pwdata[2:0];
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = wr_irq_enable ? apb_pwdata[2:0] : irq_enable;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next) | bist_irq;
    end
  end

  // line status
  // kept as {overflow, framing, symbols, active}, the order of the register's fields
  logic [28:0] line_status [4];
  logic [28:0] line_status_next;
  logic [3:0]  line_status_load;
  logic [3:0]  line_status_clk;

  assign line_status_next = {stat_data[10:3], stat_data[18:11], stat_data[26:19], stat_data[31:27]};

  for (genvar n = 0; n < 4; n++) begin : g_line_status
    assign line_status_load[n] = stat_update & (stat_data[33:32] == 2'(n));

    ric_clock_gate u_gate (
      .clk     (pclk),
      .enable  (line_status_load[n] | in_reset),
      .scan_en (scan_en),
      .gclk    (line_status_clk[n])
    );

    logic [28:0] value;

    always_ff @(posedge line_status_clk[n] or negedge prst_n) begin
      if (!prst_n) begin
        value <= 29'd0;
      end else begin
        value <= line_status_next;
      end
    end

    assign line_status[n] = value;
  end

  // kernel write
  logic       kernel_start;
  logic       kernel_refuse;
  logic       kernel_sent;
  logic       kernel_reply;
  logic       kernel_drop;
  logic [8:0] kernel_addr;

  assign kernel_start = start_write & sel_kernel_data;
  assign kernel_refuse = kernel_start & core_down;
  assign kernel_reply = kernel_sent & req_done;
  assign kernel_drop = kernel_active & ~kernel_sent & core_down;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      kernel_addr <= 9'd0;
    end else if (wr_kernel_addr) begin
      kernel_addr <= apb_pwdata[8:0];
    end else if (kernel_refuse | kernel_reply | kernel_drop) begin
      kernel_addr <= kernel_addr + 9'd1;
    end
  end

  // request channel
  logic config_dirty;
  logic channel_free;
  logic send_config;
  logic send_kernel;
  logic core_down_last;
  logic payload_clk;

  // Nothing is loaded during reset, because the core may still take the request that was in
  // flight when the reset began and reads its payload a few core cycles later.
  assign channel_free = ~req_busy & ~req_send & ~core_down & ~in_reset;
  assign send_config = channel_free & config_dirty;
  assign send_kernel = channel_free & ~config_dirty & kernel_active & ~kernel_sent;

  // The configuration starts dirty, so the end of an APB reset sends it.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      config_dirty <= 1'b1;
      core_down_last <= 1'b0;
      req_send <= 1'b0;
      kernel_active <= 1'b0;
      kernel_sent <= 1'b0;
    end else begin
      core_down_last <= core_down;
      req_send <= send_config | send_kernel;
      if (wr_config | (core_down_last & ~core_down)) begin
        config_dirty <= 1'b1;
      end else if (send_config) begin
        config_dirty <= 1'b0;
      end
      if (kernel_start & ~core_down) begin
        kernel_active <= 1'b1;
      end else if (kernel_reply | kernel_drop) begin
        kernel_active <= 1'b0;
      end
      if (send_kernel) begin
        kernel_sent <= 1'b1;
      end else if (kernel_reply) begin
        kernel_sent <= 1'b0;
      end
    end
  end

  // The payload holds from req_send to req_done. APB keeps pwdata stable while the kernel write
  // waits, so the kernel word is taken from the bus when its turn comes.
  ric_clock_gate u_payload_gate (
    .clk     (pclk),
    .enable  (send_config | send_kernel),
    .scan_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    req_kernel <= send_kernel;
    req_payload[128:41] <= config_word[128:41];
    req_payload[40:0] <= send_kernel ? {kernel_addr, apb_pwdata} : config_word[40:0];
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (sel_ctrl) begin
      read_value[0] = ctrl_enable;
    end
    if (sel_age_limit) begin
      read_value[7:0] = age_limit;
    end
    if (sel_irq_status) begin
      read_value[2:0] = irq_status;
    end
    if (sel_irq_enable) begin
      read_value[2:0] = irq_enable;
    end
    for (int n = 0; n < 4; n++) begin
      if (sel_thresh[n]) begin
        read_value[29:0] = thresh[n];
      end
    end
    if (sel_kernel_addr) begin
      read_value[8:0] = kernel_addr;
    end
    if (sel_line_status) begin
      read_value[4:0] = line_status[word[1:0]][4:0];
      read_value[31:8] = line_status[word[1:0]][28:5];
    end
    if (sel_id) begin
      read_value = ID_VALUE;
    end
  end

  // The self-test block decodes its own words and the interrupt's bit 3, and answers them here.
  assign kernel_busy = kernel_active;

  // APB answer
  // The answer registers have no reset, so that they can take the setup phase sampled at the
  // edge that ends reset. apb_pready is held low while the block is in reset.
  logic answer_ready;

  always_ff @(posedge pclk) begin
    answer_ready <= (start & ~(kernel_start & ~core_down)) | kernel_reply | kernel_drop;
    apb_pslverr <= (((start & ~mapped) | kernel_refuse | kernel_drop | (kernel_reply & req_err)) & ~bist_claim)
                 | bist_error;
    apb_prdata <= ((start & ~apb_pwrite) ? read_value : 32'd0) | bist_rdata;
  end

  assign apb_pready = answer_ready & prst_n;

  // the master holds a waiting kernel write on the bus
  assert property (@(posedge pclk) disable iff (prst_n !== 1'b1)
                   kernel_active |-> (apb_psel & apb_penable & apb_pwrite));

endmodule
