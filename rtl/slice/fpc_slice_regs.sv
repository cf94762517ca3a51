module fpc_slice_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [5:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_error,

  output logic        cfg_enable,
  output logic [39:6] cfg_index_base,
  output logic [4:0]  cfg_bucket_bits,
  output logic        cfg_inject_arm,
  output logic [6:0]  cfg_inject_bit,
  input  logic        inject_taken,
  input  logic        init_done,
  input  logic        idle,
  input  logic        parity_event,
  input  logic        wb_error_event,
  input  logic        read_error_event,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail
);

  localparam logic [5:0] CTRL_ADDR          = 6'h00;
  localparam logic [5:0] STATUS_ADDR        = 6'h01;
  localparam logic [5:0] INDEX_BASE_LO_ADDR = 6'h02;
  localparam logic [5:0] INDEX_BASE_HI_ADDR = 6'h03;
  localparam logic [5:0] BUCKET_BITS_ADDR   = 6'h04;
  localparam logic [5:0] PARITY_INJECT_ADDR = 6'h05;
  localparam logic [5:0] BIST_START_ADDR    = 6'h06;
  localparam logic [5:0] PARITY_ERRORS_ADDR = 6'h07;
  localparam logic [5:0] WB_ERRORS_ADDR     = 6'h08;
  localparam logic [5:0] READ_ERRORS_ADDR   = 6'h09;

  localparam logic [4:0] BUCKET_BITS_MAX = 5'd20;

  logic             was_enabled;
  logic [2:0][15:0] error_count;
  logic [2:0]       error_event;
  logic             bist_allowed;
  logic             write;

  assign bist_allowed = !was_enabled & init_done & !bist_busy;

  // read data and error
  always_comb begin
    acc_rdata = '0;
    acc_error = 1'b0;
    case (acc_addr)
      CTRL_ADDR:          acc_rdata = {31'b0, cfg_enable};
      STATUS_ADDR: begin
        acc_rdata = {26'b0, was_enabled, idle, bist_fail, bist_done, bist_busy, init_done};
        acc_error = acc_write;
      end
      INDEX_BASE_LO_ADDR: acc_rdata = {cfg_index_base[31:6], 6'b0};
      INDEX_BASE_HI_ADDR: acc_rdata = {24'b0, cfg_index_base[39:32]};
      BUCKET_BITS_ADDR:   acc_rdata = {27'b0, cfg_bucket_bits};
      PARITY_INJECT_ADDR: acc_rdata = {24'b0, cfg_inject_arm, cfg_inject_bit};
      BIST_START_ADDR:    acc_error = acc_write & acc_wdata[0] & !bist_allowed;
      PARITY_ERRORS_ADDR: acc_rdata = {16'b0, error_count[0]};
      WB_ERRORS_ADDR:     acc_rdata = {16'b0, error_count[1]};
      READ_ERRORS_ADDR:   acc_rdata = {16'b0, error_count[2]};
      default:            acc_error = 1'b1;
    endcase
  end

  assign write = acc_valid & acc_write;

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      was_enabled <= 1'b0;
    end else if (write & (acc_addr == CTRL_ADDR)) begin
      cfg_enable <= acc_wdata[0];
      if (acc_wdata[0]) was_enabled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) cfg_index_base[31:6] <= '0;
    else if (write & (acc_addr == INDEX_BASE_LO_ADDR)) cfg_index_base[31:6] <= acc_wdata[31:6];
  end

  always_ff @(posedge clk) begin
    if (rst) cfg_index_base[39:32] <= '0;
    else if (write & (acc_addr == INDEX_BASE_HI_ADDR)) cfg_index_base[39:32] <= acc_wdata[7:0];
  end

  // the limit applies to the whole written word, so 32 stores 20 and not 0
  always_ff @(posedge clk) begin
    if (rst) cfg_bucket_bits <= '0;
    else if (write & (acc_addr == BUCKET_BITS_ADDR)) begin
      if (acc_wdata > 32'(BUCKET_BITS_MAX)) cfg_bucket_bits <= BUCKET_BITS_MAX;
      else cfg_bucket_bits <= acc_wdata[4:0];
    end
  end

  // parity injection
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_inject_arm <= 1'b0;
      cfg_inject_bit <= '0;
    end else if (write & (acc_addr == PARITY_INJECT_ADDR)) begin
      cfg_inject_arm <= acc_wdata[7];
      cfg_inject_bit <= acc_wdata[6:0];
    end else if (inject_taken) begin
      cfg_inject_arm <= 1'b0;
    end
  end

  // march test start
  always_ff @(posedge clk) begin
    if (rst) bist_start <= 1'b0;
    else bist_start <= write & (acc_addr == BIST_START_ADDR) & acc_wdata[0] & bist_allowed;
  end

  // error counters
  assign error_event = {read_error_event, wb_error_event, parity_event};

  for (genvar i = 0; i < 3; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) error_count[i] <= '0;
      else if (write & (acc_addr == PARITY_ERRORS_ADDR + 6'(i))) error_count[i] <= '0;
      else if (error_event[i] & !(&error_count[i])) error_count[i] <= error_count[i] + 16'd1;
    end
  end

endmodule
