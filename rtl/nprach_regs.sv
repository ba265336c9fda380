// AHB-Lite target and register file on hclk.
module nprach_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic [54:0] config_set,     // CTRL to SEPARATION fields, packed as in nprach_cdc
  output logic        config_written, // a configuration register takes a write this cycle
  input  logic [3:0]  status,         // STATUS bits 3:0
  input  logic [2:0]  irq_events      // interrupt status bits to set this cycle
);

  // Word index of each register
  localparam int CTRL        = 0;
  localparam int REPETITIONS = 1;
  localparam int SUBCARRIERS = 2;
  localparam int CELL_ID     = 3;
  localparam int THRESHOLD   = 4;
  localparam int SEPARATION  = 5;
  localparam int STATUS      = 6;
  localparam int IRQ_STATUS  = 7;
  localparam int IRQ_ENABLE  = 8;
  localparam int PARAMS      = 9;
  localparam int WORDS       = 10;

  logic             address_phase;
  logic [WORDS-1:0] address_select;
  logic [WORDS-1:0] data_select;     // one-hot word of the transfer in its data phase
  logic             data_write;
  logic [WORDS-1:0] write_select;

  logic [8:0]  ctrl;
  logic [6:0]  reps_m1;
  logic [5:0]  offset;
  logic [1:0]  count_code;
  logic [8:0]  cell_id;
  logic [15:0] threshold;
  logic [5:0]  separation;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_clear;

  logic ctrl_clk;
  logic reps_clk;
  logic subcarriers_clk;
  logic cell_id_clk;
  logic threshold_clk;
  logic separation_clk;

  logic [31:0] read_word [WORDS];

  // ADDRESS PHASE
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      address_select[i] = address_phase & (ahb_haddr[11:2] == 10'(i));
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_select <= '0;
      data_write <= 1'b0;
    end else begin
      data_select <= address_select;
      data_write <= ahb_hwrite;
    end
  end

  // DATA PHASE
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign write_select = data_select & {WORDS{data_write}};
  assign config_written = |write_select[SEPARATION:CTRL];

  // CONFIGURATION REGISTERS
  nprach_clock_gate u_ctrl_gate (
    .clk         (hclk),
    .enable      (write_select[CTRL]),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl <= 9'h0c0;
    end else begin
      ctrl <= ahb_hwdata[8:0];
    end
  end

  nprach_clock_gate u_reps_gate (
    .clk         (hclk),
    .enable      (write_select[REPETITIONS]),
    .test_enable (scan_en),
    .gated_clk   (reps_clk)
  );

  always_ff @(posedge reps_clk or negedge hresetn) begin
    if (!hresetn) begin
      reps_m1 <= '0;
    end else begin
      reps_m1 <= ahb_hwdata[6:0];
    end
  end

  nprach_clock_gate u_subcarriers_gate (
    .clk         (hclk),
    .enable      (write_select[SUBCARRIERS]),
    .test_enable (scan_en),
    .gated_clk   (subcarriers_clk)
  );

  always_ff @(posedge subcarriers_clk or negedge hresetn) begin
    if (!hresetn) begin
      offset <= '0;
      count_code <= 2'd3;
    end else begin
      offset <= ahb_hwdata[5:0];
      count_code <= ahb_hwdata[9:8];
    end
  end

  nprach_clock_gate u_cell_id_gate (
    .clk         (hclk),
    .enable      (write_select[CELL_ID]),
    .test_enable (scan_en),
    .gated_clk   (cell_id_clk)
  );

  always_ff @(posedge cell_id_clk or negedge hresetn) begin
    if (!hresetn) begin
      cell_id <= '0;
    end else begin
      cell_id <= ahb_hwdata[8:0];
    end
  end

  nprach_clock_gate u_threshold_gate (
    .clk         (hclk),
    .enable      (write_select[THRESHOLD]),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge hresetn) begin
    if (!hresetn) begin
      threshold <= 16'h0600;
    end else begin
      threshold <= ahb_hwdata[15:0];
    end
  end

  nprach_clock_gate u_separation_gate (
    .clk         (hclk),
    .enable      (write_select[SEPARATION]),
    .test_enable (scan_en),
    .gated_clk   (separation_clk)
  );

  always_ff @(posedge separation_clk or negedge hresetn) begin
    if (!hresetn) begin
      separation <= 6'd4;
    end else begin
      separation <= ahb_hwdata[5:0];
    end
  end

  assign config_set = {separation, threshold, cell_id, count_code, offset, reps_m1, ctrl};

  // INTERRUPTS
  // An event arriving with a write of 1 to its bit keeps the bit set
  assign irq_clear = ahb_hwdata[2:0] & {3{write_select[IRQ_STATUS]}};

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= '0;
    end else if (write_select[IRQ_ENABLE]) begin
      irq_enable <= ahb_hwdata[2:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  assign read_word[CTRL] = {23'd0, ctrl};
  assign read_word[REPETITIONS] = {25'd0, reps_m1};
  assign read_word[SUBCARRIERS] = {22'd0, count_code, 2'd0, offset};
  assign read_word[CELL_ID] = {23'd0, cell_id};
  assign read_word[THRESHOLD] = {16'd0, threshold};
  assign read_word[SEPARATION] = {26'd0, separation};
  assign read_word[STATUS] = {28'd0, status};
  assign read_word[IRQ_STATUS] = {29'd0, irq_status};
  assign read_word[IRQ_ENABLE] = {29'd0, irq_enable};
  assign read_word[PARAMS] = {28'd0, 4'(LANES)};

  always_comb begin
    ahb_hrdata = '0;
    for (int i = 0; i < WORDS; i++) begin
      ahb_hrdata = ahb_hrdata | ({32{data_select[i]}} & read_word[i]);
    end
  end

endmodule
