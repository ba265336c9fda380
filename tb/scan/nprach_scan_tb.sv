`timescale 1ns/1ps

module nprach_scan_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_BITS = 16384;

  // CHAIN SETTINGS
  int length [CHAINS];
  int inverted [CHAINS];
  int flush_bits;
  int longest;

  // CLOCKS AND TEST PINS
  // clk and hclk are driven in phase, as the tester does in shift mode.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

  always begin
    #(PERIOD / 2.0);
    clk = ~clk;
    hclk = ~hclk;
  end

  // DESIGN
  wire [63:0] m_axis_tdata;
  wire [31:0] ahb_hrdata;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so a chain that picks up
  // another chain's bits or slips by one cycle shows mismatches at once.
  bit pattern [CHAINS][MAX_BITS];

  task automatic make_patterns(int total);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[31];
      end
    end
  endtask

  // SHIFT AND CHECK
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int total;
    bit missing;

    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) length[chain] = value;
      else missing = 1;
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value)) inverted[chain] = value;
      else missing = 1;
    end
    if (missing) begin
      $display("SCAN FAIL: chain lengths not given");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    flush_bits = longest + 16;
    total = longest + flush_bits;
    if (total > MAX_BITS) begin
      $display("SCAN FAIL: chains of %0d flops exceed the testbench's pattern store", longest);
      $finish;
    end
    make_patterns(total);

    // Resets are pulsed with the clocks running and then held released,
    // because a flop held in reset cannot shift.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);

    // Drive at the falling edge and sample there before driving. At cycle c
    // the chain output holds the bit that went in at cycle c - length.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < flush_bits) begin
          logic expected;
          expected = pattern[chain][sent] ^ inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5)
              $display("chain %0d: bit %0d came out as %b at cycle %0d, expected %b",
                       chain, sent, scan_out[chain], cycle, expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
    end

    // RESULTS
    begin
      int failing;
      failing = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] == 0 && checked[chain] == flush_bits)
          $display("chain %0d: PASS, length %0d, %0d bits checked", chain, length[chain], checked[chain]);
        else begin
          failing++;
          $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong", chain, length[chain],
                   errors[chain], checked[chain]);
        end
      end
      if (failing == 0)
        $display("SCAN PASS");
      else
        $display("SCAN FAIL: %0d of %0d chains shifted wrong bits", failing, CHAINS);
    end
    $finish;
  end

endmodule
