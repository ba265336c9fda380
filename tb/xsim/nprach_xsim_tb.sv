`timescale 1ns/1ps

module nprach_xsim_tb;

  localparam real RESET_NS = 160.0;      // 8 hclk cycles
  localparam int BEFORE_CYCLES = 10;
  localparam int AFTER_CYCLES = 400;
  localparam int REGISTERS = 10;

  // RUN SETTINGS
  string order = "together";
  real clk_period = 12.5;
  real hclk_period = 20.03;
  real hclk_delay = 3.3;
  real stagger_ns = 0.0;
  // A netlist run sets settle_ns: the cell models give every flop 1 ns from
  // its reset to its output, so an output sampled sooner is still changing.
  real settle_ns = 0.0;

  // CLOCKS AND RESETS
  // Both clocks run from time zero, before and during the resets.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    void'($value$plusargs("hclk_delay_ns=%f", hclk_delay));
    #(hclk_delay);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial forever #(clk_period / 2.0) clk = ~clk;

  // DESIGN
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hsel = 1'b0;
  wire [63:0] m_axis_tdata;
  wire [31:0] ahb_hrdata;
  wire [3:0] scan_out;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;

  nprach dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // CHECKING
  // Each domain's outputs are checked at every falling edge of its clock,
  // from the first one at least settle_ns after its reset is asserted to the
  // end of the run.
  localparam int OUTPUTS = 7;
  string names [OUTPUTS];

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "scan_out";
    names[4] = "ahb_hreadyout";
    names[5] = "ahb_hresp";
    names[6] = "irq";
  end

  bit check_core = 0;
  bit check_ahb = 0;
  int errors = 0;
  int samples = 0;
  string first_error = "";
  int unknown_count [OUTPUTS];
  real unknown_first [OUTPUTS];
  real unknown_last [OUTPUTS];

  task automatic unknown(int index, logic [3:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (first_error == "")
        first_error = $sformatf("%s is %b at %0.1f ns", names[index], value, $realtime);
      if (unknown_count[index] == 0)
        unknown_first[index] = $realtime;
      unknown_count[index]++;
      unknown_last[index] = $realtime;
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      samples++;
      unknown(0, s_axis_tready);
      unknown(1, m_axis_tvalid);
      unknown(2, m_axis_tlast);
      unknown(3, scan_out);
    end
  end

  always @(negedge hclk) begin
    if (check_ahb) begin
      samples++;
      unknown(4, ahb_hreadyout);
      unknown(5, ahb_hresp);
      unknown(6, irq);
    end
  end

  // REGISTER READS
  // Every register is read back to back, with the first address phase in the
  // first hclk cycle after hresetn rises. The target has no wait states, so
  // the read data must be known in each data phase.
  bit reads_done = 0;

  task automatic read_all;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'd0;
    for (int index = 0; index < REGISTERS; index++) begin
      @(posedge hclk);
      if (index + 1 < REGISTERS) begin
        haddr <= 12'((index + 1) * 4);
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
      @(negedge hclk);
      samples++;
      if (ahb_hreadyout !== 1'b1 || $isunknown(ahb_hrdata)) begin
        errors++;
        if (first_error == "")
          first_error = $sformatf("read of 0x%03h gives hreadyout %b, hrdata %h", index * 4, ahb_hreadyout, ahb_hrdata);
        $display("%0.1f ns: read of 0x%03h gives hreadyout %b, hrdata %h", $realtime, index * 4, ahb_hreadyout, ahb_hrdata);
      end
    end
    reads_done = 1;
  endtask

  // SEQUENCE
  initial begin
    real core_start;
    real ahb_start;

    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("stagger_ns=%f", stagger_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    // Icarus cannot compare strings in a case statement
    if (order == "together") begin
      core_start = 0.0;
      ahb_start = 0.0;
    end else if (order == "core_first") begin
      core_start = 0.0;
      ahb_start = stagger_ns;
    end else if (order == "ahb_first") begin
      core_start = stagger_ns;
      ahb_start = 0.0;
    end else begin
      $display("XSIM FAIL: unknown order %s", order);
      $finish;
    end
    $display("order %s, clk %0.2f ns, hclk %0.2f ns from %0.2f ns, resets %0.1f ns, stagger %0.1f ns, settle %0.1f ns",
             order, clk_period, hclk_period, hclk_delay, RESET_NS, stagger_ns, settle_ns);

    // The resets are asserted away from both clock edges and held for exactly
    // the minimum length.
    repeat (BEFORE_CYCLES) @(posedge clk);
    #(clk_period * 0.3);
    fork
      begin
        #(core_start);
        rst_n = 1'b0;
        #(settle_ns);
        @(negedge clk) check_core = 1;
      end
      begin
        #(core_start + RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #(ahb_start);
        hresetn = 1'b0;
        #(settle_ns);
        @(negedge hclk) check_ahb = 1;
      end
      begin
        #(ahb_start + RESET_NS);
        hresetn = 1'b1;
        read_all();
      end
    join

    repeat (AFTER_CYCLES) @(posedge clk);
    if (!reads_done) begin
      errors++;
      if (first_error == "") first_error = "register reads did not finish";
    end

    begin
      string unknown_names;
      unknown_names = "";
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_count[index] == 0)
          $display("%-14s known throughout", names[index]);
        else begin
          $display("%-14s unknown in %0d samples, from %0.1f ns to %0.1f ns", names[index],
                   unknown_count[index], unknown_first[index], unknown_last[index]);
          unknown_names = {unknown_names, unknown_names == "" ? "" : ", ", names[index]};
        end
      end
      $display("%0d samples, %0d unknown", samples, errors);
      if (errors == 0)
        $display("XSIM PASS");
      else if (unknown_names != "")
        $display("XSIM FAIL: %s unknown", unknown_names);
      else
        $display("XSIM FAIL: %s", first_error);
    end
    $finish;
  end

endmodule
