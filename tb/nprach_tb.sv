`timescale 1ns/1ps

module nprach_tb;
  import nprach_tb_pkg::*;

  // RUN SETTINGS
  string test = "cases";
  string case_folder = "tests/cases/";
  int unsigned seed = 1;
  real clk_period = 12.5;
  real hclk_period = 20.03;
  real hclk_delay = 3.3;
  real watchdog_us = 20000.0;
  int gap_percent = 0;
  int pause_beat = -1;                // beat of each occasion after which the stream pauses
  int pause_cycles = 0;
  int ready_mode = 0;                 // 0 high, 1 random, 2 long stalls, 3 held by the test
  string hold_case = "";              // case played with m_axis_tready low until its last search ends
  int lanes = 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    void'($value$plusargs("hclk_delay_ns=%f", hclk_delay));
    #(hclk_delay);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // DESIGN
  logic [63:0] s_tdata = '0;
  logic s_tvalid = 1'b0;
  logic s_tlast = 1'b0;
  logic s_tuser = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_tready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic [3:0] scan_out;

  nprach dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_tdata),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_tlast),
    .s_axis_tuser  (s_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_tready),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // VERDICT
  int errors = 0;

  task automatic finish_run();
    $display("summary: test %s, %0d errors, %0d words taken, %0d beats taken, %0d stall cycles", test, errors,
             words_taken, beats_taken, stall_cycles);
    if (errors == 0 && expected_word.size() != 0)
      fail($sformatf("%0d expected words never came, the next is %s", expected_word.size(), word_text(expected_word[0])));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 6) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // RANDOM NUMBERS
  // A local generator keeps the stimulus of a seed the same whatever the simulator's own seed is.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // REPORT STREAM MONITOR
  logic [63:0] expected_word[$];
  int expected_serial[$];
  realtime last_beat_at[int];
  int search_cycles_of[int];
  int words_taken = 0;
  int ends_taken = 0;
  realtime end_taken_at = 0;
  bit judge = 1'b0;
  bit rst_n_fell = 1'b0;
  bit capture = 1'b0;
  logic [63:0] captured[$];
  logic m_waiting = 1'b0;
  logic [63:0] m_held_data = '0;
  logic m_held_last = 1'b0;

  always @(negedge rst_n) rst_n_fell = 1'b1;

  task automatic flush_expected();
    expected_word.delete();
    expected_serial.delete();
  endtask

  function automatic void take_word();
    logic [63:0] word;
    int serial;
    words_taken++;
    if (m_axis_tlast !== m_axis_tdata[63])
      fail($sformatf("m_axis_tlast is %0d on %s", m_axis_tlast, word_text(m_axis_tdata)));
    if (m_axis_tdata[63]) begin
      ends_taken++;
      end_taken_at = $realtime;
    end
    if (capture) begin
      captured.push_back(m_axis_tdata);
      return;
    end
    if (expected_word.size() == 0) begin
      fail($sformatf("unexpected word %s", word_text(m_axis_tdata)));
      return;
    end
    word = expected_word.pop_front();
    serial = expected_serial.pop_front();
    if (m_axis_tdata !== word)
      fail($sformatf("occasion %0d: expected %s, seen %s", serial, word_text(word), word_text(m_axis_tdata)));
    if (word[63] && last_beat_at.exists(serial))
      search_cycles_of[serial] = int'(($realtime - last_beat_at[serial]) / clk_period);
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      if (!rst_n && s_axis_tready)
        fail("s_axis_tready is high while rst_n is low");
      if (!rst_n && m_axis_tvalid)
        fail("m_axis_tvalid is high while rst_n is low");
      if (m_waiting && rst_n && !rst_n_fell) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid fell before %s was taken", word_text(m_held_data)));
        else if (m_axis_tdata !== m_held_data || m_axis_tlast !== m_held_last)
          fail($sformatf("m_axis word changed from %s to %s while it waited", word_text(m_held_data),
                         word_text(m_axis_tdata)));
      end
      if (rst_n && m_axis_tvalid && m_tready)
        take_word();
      m_waiting = rst_n && m_axis_tvalid && !m_tready;
      m_held_data = m_axis_tdata;
      m_held_last = m_axis_tlast;
    end
    rst_n_fell = 1'b0;
  end

  // REPORT STREAM READY
  logic manual_ready = 1'b1;
  int ready_run = 0;
  bit ready_level = 1'b1;

  always @(negedge clk) begin
    case (ready_mode)
      1: m_tready = random_word() % 100 < 60;
      2: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? random_range(1000, 12000) : random_range(2000, 8000);
        end
        ready_run--;
        m_tready = ready_level && random_word() % 100 < 80;
      end
      3: m_tready = manual_ready;
      default: m_tready = 1'b1;
    endcase
  end

  // SAMPLE STREAM
  int beats_taken = 0;
  int stall_cycles = 0;
  bit stream_abort = 1'b0;
  bit stall_count_on = 1'b1;
  logic s_waiting = 1'b0;
  logic [63:0] s_held_data = '0;

  always @(posedge clk) begin
    if (judge && s_tvalid && !s_axis_tready && stall_count_on && rst_n)
      stall_cycles++;
    if (judge && s_waiting && !stream_abort && (s_tvalid !== 1'b1 || s_tdata !== s_held_data))
      fail("bench: s_axis beat withdrawn before it was taken");
    s_waiting = s_tvalid && !s_axis_tready;
    s_held_data = s_tdata;
  end

  // Drives one beat at the next falling edge and waits for the rising edge that takes it.
  task automatic send_beat(input logic [63:0] data, input logic user, input logic last, output bit taken);
    taken = 1'b0;
    @(negedge clk);
    if (stream_abort) begin
      s_tvalid = 1'b0;
      return;
    end
    s_tdata = data;
    s_tuser = user;
    s_tlast = last;
    s_tvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        break;
      if (stream_abort)
        return;
    end
    beats_taken++;
    taken = 1'b1;
  endtask

  task automatic stream_idle();
    @(negedge clk);
    s_tvalid = 1'b0;
    s_tuser = 1'b0;
    s_tlast = 1'b0;
  endtask

  task automatic stream_gap();
    if (gap_percent > 0 && random_word() % 100 < gap_percent) begin
      stream_idle();
      repeat (random_range(0, 3)) @(negedge clk);
    end
  endtask

  // AHB MASTER
  logic [11:0] burst_address[$];
  logic [31:0] burst_data[$];
  bit burst_write[$];
  logic [31:0] shadow[REGISTERS];
  realtime write_taken_at = 0;
  event first_write_taken;

  function automatic void shadow_reset();
    for (int index = 0; index < REGISTERS; index++)
      shadow[index] = register_reset(index);
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int index = int'(address[11:2]);
    if (index < REGISTERS && register_mask(index) != 0)
      shadow[index] = data & register_mask(index);
  endfunction

  task automatic burst_clear();
    burst_address.delete();
    burst_data.delete();
    burst_write.delete();
  endtask

  task automatic burst_add(bit write, logic [11:0] address, logic [31:0] data);
    burst_write.push_back(write);
    burst_address.push_back(address);
    burst_data.push_back(data);
  endtask

  // Runs the queued transfers back to back: each address phase overlaps the data phase of the one before.
  task automatic ahb_burst();
    int count = burst_address.size();
    for (int index = 0; index <= count; index++) begin
      @(negedge hclk);
      if (index < count) begin
        hsel = 1'b1;
        haddr = burst_address[index];
        htrans = 2'b10;
        hwrite = burst_write[index];
      end else begin
        hsel = 1'b0;
        haddr = 12'(random_word());
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      hwdata = index > 0 && burst_write[index - 1] ? burst_data[index - 1] : random_word();
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout is low");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp is not OKAY");
      if (index > 0) begin
        if (burst_write[index - 1]) begin
          shadow_write(burst_address[index - 1], burst_data[index - 1]);
          write_taken_at = $realtime;
          if (index == 1)
            -> first_write_taken;
        end else begin
          burst_data[index - 1] = ahb_hrdata;
        end
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    burst_clear();
    burst_add(1'b1, address, data);
    ahb_burst();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    burst_clear();
    burst_add(1'b0, address, 32'h0);
    ahb_burst();
    data = burst_data[0];
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic config_expect(string what);
    for (int index = 0; index < 6; index++)
      reg_expect(12'(4 * index), shadow[index], what);
    reg_expect(IRQ_ENABLE, shadow[8], what);
  endtask

  // Waits the documented 1 us and then until STATUS.PENDING reads 0.
  task automatic wait_pending(string what);
    logic [31:0] status;
    #1000;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS, status);
      if (!status[PENDING])
        return;
    end
    fail($sformatf("%s: STATUS.PENDING still reads 1 after 200 polls", what));
  endtask

  // The clk side holds a configuration once CONFIGURED reads 1.
  task automatic wait_configured(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS, status);
      if (status[CONFIGURED] && !status[PENDING])
        return;
    end
    fail($sformatf("%s: STATUS.CONFIGURED never rose", what));
  endtask

  // AHB PORT CHECKS
  realtime irq_rose_at = 0;
  realtime irq_fell_at = 0;
  logic irq_last = 1'b0;

  always @(posedge hclk) begin
    if (judge && !hresetn) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout is not high while hresetn is low");
      if (irq !== 1'b0)
        fail("irq is high while hresetn is low");
    end
    if (judge && irq === 1'b1 && irq_last !== 1'b1)
      irq_rose_at = $realtime;
    if (judge && irq === 1'b0 && irq_last === 1'b1)
      irq_fell_at = $realtime;
    irq_last = irq;
  end

  // CASE FILES
  logic [11:0] case_write_address[$];
  logic [31:0] case_write_data[$];
  logic [63:0] case_beat_data[$];
  bit case_beat_user[$];
  bit case_beat_last[$];
  logic [63:0] case_expected[$];
  int occasion_write_first[$];
  int occasion_write_count[$];
  int occasion_beat_first[$];
  int occasion_beat_count[$];
  int occasion_expected_first[$];
  int occasion_expected_count[$];
  string case_name = "";
  int serial_next = 0;

  task automatic load_case(string name);
    int file;
    int line_number = 0;
    int found;
    int count;
    int user;
    int last;
    int write_first = 0;
    bit ended = 1'b0;
    string line;
    logic [63:0] data;
    logic [31:0] address;
    case_write_address.delete();
    case_write_data.delete();
    case_beat_data.delete();
    case_beat_user.delete();
    case_beat_last.delete();
    case_expected.delete();
    occasion_write_first.delete();
    occasion_write_count.delete();
    occasion_beat_first.delete();
    occasion_beat_count.delete();
    occasion_expected_first.delete();
    occasion_expected_count.delete();
    case_name = name;
    file = $fopen({case_folder, name, ".txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case file %s%s.txt cannot be opened", case_folder, name));
      finish_run();
    end
    while (!ended && $fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n" || line.getc(0) == "\r")
        continue;
      case (line.getc(0))
        "C": begin
          found = $sscanf(line, "C %h %h", address, data);
          if (found != 2)
            fail($sformatf("%s line %0d: unreadable write", name, line_number));
          case_write_address.push_back(address[11:0]);
          case_write_data.push_back(data[31:0]);
        end
        "O": begin
          found = $sscanf(line, "O %d", count);
          if (found != 1)
            fail($sformatf("%s line %0d: unreadable occasion", name, line_number));
          occasion_write_first.push_back(write_first);
          occasion_write_count.push_back(case_write_address.size() - write_first);
          write_first = case_write_address.size();
          occasion_beat_first.push_back(case_beat_data.size());
          occasion_beat_count.push_back(count);
          occasion_expected_first.push_back(case_expected.size());
          occasion_expected_count.push_back(0);
        end
        "B": begin
          found = $sscanf(line, "B %d %d %h", user, last, data);
          if (found != 3 || occasion_beat_first.size() == 0)
            fail($sformatf("%s line %0d: unreadable beat", name, line_number));
          case_beat_data.push_back(data);
          case_beat_user.push_back(user != 0);
          case_beat_last.push_back(last != 0);
        end
        "E": begin
          found = $sscanf(line, "E %h", data);
          if (found != 1 || occasion_expected_count.size() == 0)
            fail($sformatf("%s line %0d: unreadable expected word", name, line_number));
          case_expected.push_back(data);
          occasion_expected_count[occasion_expected_count.size() - 1]++;
        end
        "X": ended = 1'b1;
        default: fail($sformatf("%s line %0d: unknown line '%s'", name, line_number, line));
      endcase
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s: no X line at the end", name));
    for (int occasion = 0; occasion < occasion_beat_first.size(); occasion++) begin
      int beats_read = (occasion + 1 < occasion_beat_first.size() ? occasion_beat_first[occasion + 1]
                                                                    : case_beat_data.size()) - occasion_beat_first[occasion];
      if (beats_read != occasion_beat_count[occasion])
        fail($sformatf("%s occasion %0d: O says %0d beats, the file has %0d", name, occasion,
                       occasion_beat_count[occasion], beats_read));
    end
    if (errors != 0)
      finish_run();
    note($sformatf("case %s: %0d occasions, %0d beats, %0d words to compare", name, occasion_beat_first.size(),
                   case_beat_data.size(), case_expected.size()));
  endtask

  function automatic bit refused_now();
    int offset = int'(shadow[2][5:0]);
    int count = 12 * (int'(shadow[2][9:8]) + 1);
    return shadow[0][0] && offset + count > 48;
  endfunction

  // Expected interrupt bits of the occasions played since the last clear.
  logic [2:0] irq_expected = 3'b000;

  task automatic case_writes(int occasion, bit extra);
    int first = occasion_write_first[occasion];
    int count = occasion_write_count[occasion];
    if (count == 0 && !extra)
      return;
    for (int index = first; index < first + count; index++)
      reg_write(case_write_address[index], case_write_data[index]);
    // one write more turns the parity of the transfer count
    if (extra && count > 0)
      reg_write(case_write_address[first + count - 1], case_write_data[first + count - 1]);
    wait_pending($sformatf("%s occasion %0d", case_name, occasion));
  endtask

  task automatic expect_occasion(int occasion, int serial);
    int first = occasion_expected_first[occasion];
    int count = occasion_expected_count[occasion];
    for (int index = first; index < first + count; index++) begin
      expected_word.push_back(case_expected[index]);
      expected_serial.push_back(serial);
      if (case_expected[index][63]) begin
        irq_expected[DONE] = 1'b1;
        if (case_expected[index][62])
          irq_expected[refused_now() ? CONFIG_ERROR : FRAME_ERROR] = 1'b1;
      end
    end
  endtask

  // Sends the beats of one occasion; the caller has written its configuration.
  task automatic send_occasion(int occasion, int serial, bit keep_valid);
    int first = occasion_beat_first[occasion];
    int count = occasion_beat_count[occasion];
    bit taken;
    for (int index = first; index < first + count; index++) begin
      if (index != first)
        stream_gap();
      send_beat(case_beat_data[index], case_beat_user[index], case_beat_last[index], taken);
      if (!taken)
        break;
      if (index == first + count - 1)
        last_beat_at[serial] = $realtime;
      if (index - first == pause_beat) begin
        stream_idle();
        repeat (pause_cycles + occasion % 4) @(negedge clk);
      end
    end
    if (!keep_valid || stream_abort)
      stream_idle();
  endtask

  task automatic play_occasion(int occasion, bit writes);
    int serial = serial_next++;
    if (writes)
      case_writes(occasion, 1'b0);
    expect_occasion(occasion, serial);
    send_occasion(occasion, serial, 1'b0);
  endtask

  task automatic wait_drained(string what, int cycles);
    for (int cycle = 0; cycle < cycles && expected_word.size() != 0; cycle++)
      @(posedge clk);
    if (expected_word.size() != 0) begin
      fail($sformatf("%s: %0d expected words missing after %0d cycles, the next is %s", what, expected_word.size(),
                     cycles, word_text(expected_word[0])));
      finish_run();
    end
  endtask

  // Longest search of an occasion plus its gather and report, in clk cycles.
  function automatic int search_bound();
    return 48 * 2 * ((512 + lanes - 1) / lanes) * 10 + 20000;
  endfunction

  // Search of the configured subcarrier count, from the last beat to the end-of-occasion word.
  function automatic int search_cycles();
    return 12 * (int'(shadow[2][9:8]) + 1) * 2 * ((512 + lanes - 1) / lanes) * 10 + 2000;
  endfunction

  // With m_axis_tready low from the first occasion of the case, the last search leaves every word of the
  // case in the report FIFO. They must all leave within a few cycles of tready rising: with a place fewer,
  // the last candidate's antenna 1 pass would still wait for room, and a pass takes over a thousand cycles.
  task automatic release_held(string name);
    int waiting = expected_word.size();
    repeat (search_cycles()) @(posedge clk);
    manual_ready = 1'b1;
    repeat (8) @(posedge clk);
    if (expected_word.size() != 0)
      fail($sformatf("%s: %0d of %0d held words still missing 8 cycles after m_axis_tready rose", name,
                     expected_word.size(), waiting));
    note($sformatf("%s: %0d words held in the report FIFO", name, waiting));
  endtask

  task automatic irq_clear();
    reg_write(IRQ_STATUS, 32'h7);
    irq_expected = 3'b000;
  endtask

  task automatic irq_check(string what);
    logic [31:0] status;
    repeat (12) @(posedge hclk);
    reg_read(IRQ_STATUS, status);
    if (status !== {29'd0, irq_expected})
      fail($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, status, irq_expected));
    @(posedge hclk);
    if (irq !== |(status[2:0] & shadow[8][2:0]))
      fail($sformatf("%s: irq is %0d with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, irq, status, shadow[8]));
  endtask

  // Plays every occasion of a case file, with the interrupt bits checked at the end. With overlap the next
  // occasion's configuration is written while the current one streams, so occasions follow back to back.
  task automatic play_case(string name, bit overlap);
    int occasions;
    int held_mode;
    load_case(name);
    occasions = occasion_beat_first.size();
    irq_clear();
    reg_write(IRQ_ENABLE, 32'h7);
    if (name == hold_case) begin
      held_mode = ready_mode;
      ready_mode = 3;
      manual_ready = 1'b0;
    end
    if (!overlap) begin
      for (int occasion = 0; occasion < occasions; occasion++)
        play_occasion(occasion, 1'b1);
    end else begin
      case_writes(0, 1'b0);
      for (int occasion = 0; occasion < occasions; occasion++) begin
        int serial = serial_next++;
        int base = beats_taken;
        expect_occasion(occasion, serial);
        fork
          send_occasion(occasion, serial, occasion + 1 < occasions);
          if (occasion + 1 < occasions) begin
            // not before the current occasion's tuser beat is taken, or it would start with the next set
            wait (beats_taken > base);
            repeat (100) @(posedge clk);
            case_writes(occasion + 1, 1'b0);
            note($sformatf("occasion %0d's configuration written while occasion %0d streams", serial + 1, serial));
          end
        join
      end
    end
    if (name == hold_case) begin
      release_held(name);
      ready_mode = held_mode;
    end
    wait_drained(name, occasions * search_bound());
    irq_check(name);
  endtask

  // PROBES
  // A probe is a tuser beat and a beat with tlast at beat 1. It reports which configuration set the clk side
  // used: 1 set A, 2 set B, 3 and 4 the mixtures, 0 no occasion (enable 0), -1 anything else.
  function automatic string split_first(inout string list);
    string item = "";
    int index = 0;
    while (index < list.len() && list.getc(index) != ",")
      index++;
    item = list.substr(0, index - 1);
    list = index < list.len() ? list.substr(index + 1, list.len() - 1) : "";
    return item;
  endfunction

  task automatic send_probe(output bit taken);
    send_beat(64'h0123_4567_89AB_CDEF, 1'b1, 1'b0, taken);
    if (taken)
      send_beat(64'hFEDC_BA98_7654_3210, 1'b0, 1'b1, taken);
    stream_idle();
  endtask

  task automatic probe_result(output int result, input int wait_cycles);
    logic [31:0] status;
    int count;
    for (int cycle = 0; cycle < wait_cycles && captured.size() == 0; cycle++)
      @(posedge clk);
    repeat (40) @(posedge clk);
    repeat (12) @(posedge hclk);
    reg_read(IRQ_STATUS, status);
    count = captured.size();
    result = -1;
    if (count == 0 && status[2:0] == 3'b000)
      result = 0;
    else if (count == 1 && captured[0] == end_word(1'b1, 1'b0, 0) && status[2:0] == 3'b011)
      result = 1;
    else if (count == 1 && captured[0] == end_word(1'b1, 1'b1, 0) && status[2:0] == 3'b101)
      result = 2;
    else if (count == 1 && captured[0] == end_word(1'b1, 1'b1, 0) && status[2:0] == 3'b011)
      result = 3;
    else if (count == 1 && captured[0] == end_word(1'b1, 1'b0, 0) && status[2:0] == 3'b101)
      result = 4;
    if (result < 0)
      note($sformatf("probe: %0d words, first %s, IRQ_STATUS %08h", count,
                     count != 0 ? word_text(captured[0]) : "none", status));
  endtask

  // Clears the interrupt bits, sends a probe and classifies it.
  task automatic probe(output int result, input int wait_cycles);
    bit taken;
    irq_clear();
    captured.delete();
    capture = 1'b1;
    send_probe(taken);
    if (!taken)
      fail("probe beat was not taken");
    probe_result(result, wait_cycles);
    capture = 1'b0;
  endtask

  task automatic set_probe(bit set_b, bit wait_for_it);
    burst_clear();
    burst_add(1'b1, CTRL, set_b ? PROBE_B_CTRL : PROBE_A_CTRL);
    burst_add(1'b1, THRESHOLD, set_b ? PROBE_B_THR : PROBE_A_THR);
    burst_add(1'b1, SUBCARRIERS, set_b ? PROBE_B_SUBC : PROBE_A_SUBC);
    ahb_burst();
    if (wait_for_it)
      wait_pending("probe set");
  endtask

  // RESET PULSES
  // Both are held for 8 full hclk cycles, the specification's minimum, and released on a falling hclk edge
  // so that hresetn rises half a cycle before the rising edge that sees it.
  realtime reset_at = 0;

  task automatic reset_assert(bit clk_side, bit ahb_side);
    reset_at = $realtime;
    if (clk_side) begin
      stream_abort = 1'b1;
      rst_n = 1'b0;
      flush_expected();
    end
    if (ahb_side) begin
      hresetn = 1'b0;
      shadow_reset();
      hsel = 1'b0;
      htrans = 2'b00;
    end
  endtask

  task automatic reset_pulse(bit clk_side, bit ahb_side, int release_order);
    reset_assert(clk_side, ahb_side);
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    if (clk_side && ahb_side && release_order != 0) begin
      if (release_order == 1)
        rst_n = 1'b1;
      else
        hresetn = 1'b1;
      repeat (random_range(1, 4)) @(negedge hclk);
    end
    #(random_range(0, 1) * 0.1);
    if (clk_side)
      rst_n = 1'b1;
    if (ahb_side)
      hresetn = 1'b1;
    stream_abort = 1'b0;
  endtask

  // POWER-UP
  // Both resets fall after time 0: registers behind clock gates see no clock edge in reset, so they need the
  // falling edge of their asynchronous reset.
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    shadow_reset();
    repeat (10) @(posedge hclk);
    judge = 1'b1;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #(random_range(1, 70) * 0.1);
    rst_n = 1'b1;
    wait_configured("power-up");
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    reg_read(PARAMS, data);
    lanes = int'(data[3:0]);
    if (data[31:4] != 0 || lanes < 3 || lanes > 5)
      fail($sformatf("PARAMS reads %08h, LANES must be 3 to 5", data));
    if (lanes < 1)
      lanes = 4;
    note($sformatf("PARAMS.LANES = %0d", lanes));
  endtask

  `include "nprach_tb_tests.svh"

  // MAIN
  initial begin
    string list;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_mode));
    void'($value$plusargs("pause_beat=%d", pause_beat));
    void'($value$plusargs("pause_cycles=%d", pause_cycles));
    void'($value$plusargs("hold=%s", hold_case));
    void'($value$plusargs("case_folder=%s", case_folder));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    shadow_reset();
    power_up();
    read_lanes();
    case (test)
      "workload": test_workload();
      "cases": test_cases();
      "b2b": test_back_to_back();
      "registers": test_registers();
      "errors": test_errors();
      "reset_clk": test_resets(1);
      "reset_ahb": test_resets(2);
      "reset_both": test_resets(3);
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (200) @(posedge clk);
    finish_run();
  end

endmodule
