  // WORKLOAD
  task automatic test_workload();
    string name = "workload";
    int first;
    void'($value$plusargs("case=%s", name));
    ready_mode = 0;
    gap_percent = 0;
    first = serial_next;
    play_case(name, 1'b0);
    for (int serial = first; serial < serial_next; serial++)
      if (search_cycles_of.exists(serial))
        note($sformatf("occasion %0d: %0d cycles from its last beat to its end-of-occasion word", serial,
                       search_cycles_of[serial]));
    if (!search_cycles_of.exists(first))
      fail("the workload's first occasion gave no end-of-occasion word");
    else
      $display("FIGURE search_cycles %0d", search_cycles_of[first]);
  endtask

  // MODEL CASES
  task automatic play_list(bit overlap);
    string list = "";
    string name;
    void'($value$plusargs("cases=%s", list));
    if (list.len() == 0)
      fail("no +cases= list");
    while (list.len() != 0) begin
      name = split_first(list);
      play_case(name, overlap);
    end
  endtask

  task automatic test_cases();
    play_list(1'b0);
  endtask

  task automatic test_back_to_back();
    gap_percent = 0;
    stall_cycles = 0;
    play_list(1'b1);
    note($sformatf("s_axis_tready was low for %0d cycles with a beat waiting", stall_cycles));
    $display("FIGURE stall_cycles %0d", stall_cycles);
  endtask

  // REGISTERS
  task automatic ahb_raw(bit select, logic [1:0] transfer, bit write, logic [11:0] address, bit ready,
                         logic [31:0] data);
    @(negedge hclk);
    hsel = select;
    htrans = transfer;
    hwrite = write;
    haddr = address;
    hready = ready;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hready = 1'b1;
    hwdata = data;
    @(posedge hclk);
  endtask

  task automatic check_irq_pin(string what);
    logic [31:0] status;
    reg_read(IRQ_STATUS, status);
    repeat (2) @(posedge hclk);
    if (irq !== |(status[2:0] & shadow[8][2:0]))
      fail($sformatf("%s: irq is %0d with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, irq, status, shadow[8]));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] params;
    logic [31:0] patterns[5];
    logic [11:0] unmapped[12];
    logic [11:0] address;
    int result;
    int same_cycle;
    bit taken;

    // reset values
    for (int index = 0; index < REGISTERS; index++)
      if (index != 6 && index != 9)
        reg_expect(12'(4 * index), register_reset(index), "reset value");
    reg_expect(STATUS, 32'h1, "STATUS after power-up");

    // unmapped addresses
    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h040, 12'h0FC, 12'h100, 12'h3FC, 12'h400, 12'h404, 12'h418,
                 12'h7FC, 12'hFFC};
    foreach (unmapped[index])
      reg_expect(unmapped[index], 32'h0, "unmapped address");
    foreach (unmapped[index])
      reg_write(unmapped[index], 32'hFFFF_FFFF);
    config_expect("after writes to unmapped addresses");
    reg_expect(IRQ_STATUS, 32'h0, "after writes to unmapped addresses");
    foreach (unmapped[index])
      reg_expect(unmapped[index], 32'h0, "unmapped address after a write");

    // write and read in the next transfer
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, random_word()};
    foreach (patterns[pattern])
      for (int index = 0; index < REGISTERS; index++) begin
        if (register_mask(index) == 0)
          continue;
        address = 12'(4 * index);
        burst_clear();
        burst_add(1'b1, address, patterns[pattern]);
        burst_add(1'b0, address, 32'h0);
        ahb_burst();
        if (burst_data[1] !== (patterns[pattern] & register_mask(index)))
          fail($sformatf("register %03h reads %08h in the transfer after writing %08h", address, burst_data[1],
                         patterns[pattern]));
      end
    burst_clear();
    for (int index = 0; index < 6; index++)
      burst_add(1'b1, 12'(4 * index), random_word());
    for (int index = 0; index < 6; index++)
      burst_add(1'b0, 12'(4 * index), 32'h0);
    ahb_burst();
    for (int index = 0; index < 6; index++)
      if (burst_data[6 + index] !== shadow[index])
        fail($sformatf("back-to-back: register %03h reads %08h, expected %08h", 4 * index, burst_data[6 + index],
                       shadow[index]));
    wait_pending("register writes");

    // read-only registers
    reg_read(PARAMS, params);
    reg_write(PARAMS, ~params);
    reg_expect(PARAMS, params, "PARAMS after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_read(STATUS, data);
    if (data[31:4] != 0 || !data[CONFIGURED])
      fail($sformatf("STATUS reads %08h after a write", data));

    // size, byte lanes and transfer types
    hsize = 3'b000;
    reg_write(THRESHOLD | 12'h3, 32'h0000_BEEF);
    hsize = 3'b010;
    reg_expect(THRESHOLD, 32'h0000_BEEF, "byte-sized write at 0x013");
    ahb_raw(1'b1, 2'b00, 1'b1, THRESHOLD, 1'b1, 32'h1111);
    reg_expect(THRESHOLD, 32'h0000_BEEF, "IDLE transfer");
    ahb_raw(1'b1, 2'b01, 1'b1, THRESHOLD, 1'b1, 32'h2222);
    reg_expect(THRESHOLD, 32'h0000_BEEF, "BUSY transfer");
    ahb_raw(1'b0, 2'b10, 1'b1, THRESHOLD, 1'b1, 32'h3333);
    reg_expect(THRESHOLD, 32'h0000_BEEF, "NONSEQ without hsel");
    ahb_raw(1'b1, 2'b10, 1'b1, THRESHOLD, 1'b0, 32'h4444);
    reg_expect(THRESHOLD, 32'h0000_BEEF, "NONSEQ with hready low");
    ahb_raw(1'b1, 2'b11, 1'b1, THRESHOLD, 1'b1, 32'h5555);
    shadow_write(THRESHOLD, 32'h5555);
    reg_expect(THRESHOLD, 32'h0000_5555, "SEQ transfer");

    // interrupt status, enables and irq
    reg_write(IRQ_ENABLE, 32'h0);
    set_probe(1'b1, 1'b1);
    probe(result, 2000);
    if (result != 2)
      fail($sformatf("refused probe gave result %0d", result));
    reg_expect(IRQ_STATUS, 32'h5, "after a refused occasion");
    for (int enable = 0; enable < 8; enable++) begin
      reg_write(IRQ_ENABLE, enable);
      check_irq_pin($sformatf("IRQ_ENABLE %0d", enable));
    end
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h5, "W1C of 0");
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, 32'h5, "W1C of a clear bit");
    reg_write(IRQ_ENABLE, 32'h4);
    repeat (3) @(posedge hclk);
    reg_write(IRQ_STATUS, 32'h4);
    @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq fell in the cycle of the W1C write; it must follow IRQ_STATUS one cycle later");
    @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq did not fall one cycle after the W1C write");
    reg_expect(IRQ_STATUS, 32'h1, "W1C of CONFIG_ERROR");
    set_probe(1'b0, 1'b1);
    probe(result, 2000);
    if (result != 1)
      fail($sformatf("aborted probe gave result %0d", result));
    reg_expect(IRQ_STATUS, 32'h3, "after an aborted occasion");

    // STATUS.ACTIVE over an open occasion
    captured.delete();
    capture = 1'b1;
    send_beat(64'h0, 1'b1, 1'b0, taken);
    stream_idle();
    repeat (8) @(posedge hclk);
    reg_read(STATUS, data);
    if (data[3:0] !== 4'b0011)
      fail($sformatf("STATUS reads %08h with an occasion open", data));
    send_beat(64'h0, 1'b0, 1'b1, taken);
    stream_idle();
    repeat (8) @(posedge hclk);
    reg_read(STATUS, data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("STATUS reads %08h after the occasion was aborted", data));
    capture = 1'b0;
    if (captured.size() != 1 || captured[0] !== end_word(1'b1, 1'b0, 0))
      fail("the aborted occasion did not give one error word");

    // W1C and event in one cycle
    reg_write(IRQ_ENABLE, 32'h1);
    set_probe(1'b1, 1'b1);
    same_cycle = 0;
    for (int trial = 0; trial < 24; trial++)
      w1c_trial(trial % 8, same_cycle);
    note($sformatf("W1C against DONE: %0d of 24 trials met the event in the write's own cycle", same_cycle));
    ready_mode = 0;

    // configuration sets against occasion starts
    config_sweep();
    config_pair_trials();
  endtask

  function automatic bit captured_equal(int occasion);
    int first = occasion_expected_first[occasion];
    if (captured.size() != occasion_expected_count[occasion])
      return 1'b0;
    foreach (captured[index])
      if (captured[index] !== case_expected[first + index])
        return 1'b0;
    return 1'b1;
  endfunction

  // Full searches of the same beats with the second set of config_pair written back to back at offsets
  // around its arrival. The registers that both sets share are written first: their transfer carries the
  // old set, and the changed ones, written while it is in flight, go together in the next one.
  task automatic config_pair_trials();
    int file;
    int first;
    int offsets[6];
    int old_seen = 0;
    int new_seen = 0;
    int cycles;
    logic [31:0] old_value[REGISTERS];
    file = $fopen({case_folder, "config_pair.txt"}, "r");
    if (file == 0) begin
      note("no config_pair case, so the configuration sweep rests on FORMAT and the range alone");
      return;
    end
    $fclose(file);
    load_case("config_pair");
    if (occasion_beat_first.size() != 2 || occasion_write_count[0] != 6 || occasion_write_count[1] != 6) begin
      fail("config_pair must hold two occasions of six writes each");
      return;
    end
    offsets = '{0, 20, 32, 38, 44, 64};
    foreach (offsets[trial]) begin
      case_writes(0, 1'b0);
      for (int index = 0; index < REGISTERS; index++)
        old_value[index] = shadow[index];
      captured.delete();
      capture = 1'b1;
      burst_clear();
      first = occasion_write_first[1];
      for (int index = first; index < first + 6; index++)
        if (case_write_data[index] == old_value[case_write_address[index][11:2]])
          burst_add(1'b1, case_write_address[index], case_write_data[index]);
      for (int index = first; index < first + 6; index++)
        if (case_write_data[index] != old_value[case_write_address[index][11:2]])
          burst_add(1'b1, case_write_address[index], case_write_data[index]);
      fork
        ahb_burst();
        begin
          @(first_write_taken);
          repeat (offsets[trial]) @(negedge clk);
          send_occasion(1, serial_next++, 1'b0);
        end
      join
      cycles = 0;
      while (cycles < search_bound() && (captured.size() == 0 || !captured[captured.size() - 1][63])) begin
        @(posedge clk);
        cycles++;
      end
      repeat (20) @(posedge clk);
      capture = 1'b0;
      if (captured_equal(0))
        old_seen++;
      else if (captured_equal(1))
        new_seen++;
      else
        fail($sformatf("config_pair with the tuser %0d cycles after the first write: %0d words, neither list",
                       offsets[trial], captured.size()));
    end
    note($sformatf("config_pair: %0d occasions with the old set, %0d with the new one", old_seen, new_seen));
  endtask

  // Holds the end-of-occasion word of a refused probe, then takes it while a W1C write of DONE lands at an
  // offset. The edge at which DONE was set follows from irq, which trails IRQ_STATUS by one cycle.
  task automatic w1c_trial(int offset, inout int same_cycle);
    bit taken;
    logic [31:0] status;
    realtime written_at;
    realtime arrived_at;
    reg_write(IRQ_STATUS, 32'h7);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq is high after IRQ_STATUS was cleared");
    captured.delete();
    capture = 1'b1;
    ready_mode = 3;
    manual_ready = 1'b0;
    send_probe(taken);
    while (m_axis_tvalid !== 1'b1)
      @(posedge clk);
    repeat (random_range(2, 20)) @(posedge clk);
    irq_rose_at = 0;
    fork
      begin
        @(negedge clk);
        manual_ready = 1'b1;
      end
      begin
        repeat (offset) @(posedge hclk);
        reg_write(IRQ_STATUS, 32'h1);
        written_at = write_taken_at;
      end
    join
    repeat (20) @(posedge hclk);
    reg_read(IRQ_STATUS, status);
    capture = 1'b0;
    if (captured.size() != 1 || captured[0] !== end_word(1'b1, 1'b1, 0))
      fail("W1C trial: the refused probe did not give one error word");
    if (irq_rose_at == 0) begin
      fail($sformatf("W1C trial %0d: DONE was lost: irq never rose and IRQ_STATUS reads %08h", offset, status));
      return;
    end
    arrived_at = irq_rose_at - 2.0 * hclk_period;
    if (arrived_at > written_at - 0.5 * hclk_period && arrived_at < written_at + 0.5 * hclk_period)
      same_cycle++;
    if (arrived_at > written_at - 0.5 * hclk_period) begin
      if (!status[DONE])
        fail($sformatf("W1C trial %0d: DONE set at %0.1f ns and cleared by the write at %0.1f ns; the event must win",
                       offset, arrived_at, written_at));
    end else if (status[DONE]) begin
      fail($sformatf("W1C trial %0d: DONE set at %0.1f ns survived the write at %0.1f ns", offset, arrived_at,
                     written_at));
    end
  endtask

  // Three configuration registers written back to back, with a probe's tuser at every clk cycle offset from
  // the first write. Each probe must see a set that some prefix of the writes gives.
  task automatic config_sweep();
    int result;
    int old_result;
    int new_result;
    int prefix_result;
    int old_seen = 0;
    int new_seen = 0;
    int prefix_seen = 0;
    bit taken;
    bit from_b;
    bit order;
    for (int offset = 0; offset < 56; offset++) begin
      from_b = offset[0];
      order = offset[1];
      set_probe(from_b, 1'b1);
      irq_clear();
      captured.delete();
      capture = 1'b1;
      burst_clear();
      if (!order) begin
        burst_add(1'b1, CTRL, from_b ? PROBE_A_CTRL : PROBE_B_CTRL);
        burst_add(1'b1, THRESHOLD, from_b ? PROBE_A_THR : PROBE_B_THR);
        burst_add(1'b1, SUBCARRIERS, from_b ? PROBE_A_SUBC : PROBE_B_SUBC);
      end else begin
        burst_add(1'b1, SUBCARRIERS, from_b ? PROBE_A_SUBC : PROBE_B_SUBC);
        burst_add(1'b1, THRESHOLD, from_b ? PROBE_A_THR : PROBE_B_THR);
        burst_add(1'b1, CTRL, from_b ? PROBE_A_CTRL : PROBE_B_CTRL);
      end
      fork
        ahb_burst();
        begin
          @(first_write_taken);
          repeat (offset) @(negedge clk);
          send_probe(taken);
        end
      join
      probe_result(result, 2000);
      capture = 1'b0;
      old_result = from_b ? 2 : 1;
      new_result = from_b ? 1 : 2;
      // CTRL first: new format with the old range; range first: the old format with the new range
      prefix_result = (!order) ? (from_b ? 4 : 3) : (from_b ? 3 : 4);
      if (result == old_result)
        old_seen++;
      else if (result == new_result)
        new_seen++;
      else if (result == prefix_result)
        prefix_seen++;
      else
        fail($sformatf("configuration sweep offset %0d (%s, %s first): the occasion used a mixed set, result %0d",
                       offset, from_b ? "B to A" : "A to B", order ? "SUBCARRIERS" : "CTRL", result));
    end
    note($sformatf("configuration sweep: %0d old sets, %0d new sets, %0d after the first write only", old_seen,
                   new_seen, prefix_seen));
    set_probe(1'b0, 1'b1);
    probe(result, 2000);
    if (result != 1)
      fail($sformatf("after the sweep set A gave result %0d", result));
  endtask

  // ERRORS
  task automatic range_probe(int offset, int count_code, bit refused);
    int result;
    reg_write(CTRL, PROBE_A_CTRL);
    reg_write(SUBCARRIERS, offset | count_code << 8);
    wait_pending("range probe");
    probe(result, 2000);
    if (result != (refused ? 4 : 1))
      fail($sformatf("OFFSET %0d with %0d subcarriers: %s expected, probe result %0d", offset, 12 * (count_code + 1),
                     refused ? "refusal" : "a started occasion", result));
  endtask

  task automatic test_errors();
    string name = "offset36_12";
    int result;
    int serial;
    bit taken;

    // refusal at the edge of the range
    range_probe(36, 0, 1'b0);
    range_probe(37, 0, 1'b1);
    range_probe(0, 3, 1'b0);
    range_probe(1, 3, 1'b1);
    range_probe(24, 1, 1'b0);
    range_probe(25, 1, 1'b1);
    range_probe(12, 2, 1'b0);
    range_probe(13, 2, 1'b1);
    range_probe(63, 0, 1'b1);

    // enable 0
    reg_write(CTRL, PROBE_A_CTRL & ~32'h1);
    wait_pending("enable 0");
    probe(result, 2000);
    if (result != 0)
      fail($sformatf("an occasion with ENABLE 0 gave probe result %0d", result));

    // the model's error cases
    play_list(1'b0);

    // an occasion aborted while the previous search runs
    void'($value$plusargs("search_case=%s", name));
    load_case(name);
    irq_clear();
    ready_mode = 2;
    serial = serial_next++;
    case_writes(0, 1'b0);
    expect_occasion(0, serial);
    send_occasion(0, serial, 1'b0);
    reg_write(CTRL, PROBE_A_CTRL);
    reg_write(SUBCARRIERS, PROBE_A_SUBC);
    wait_pending("probe during a search");
    expected_word.push_back(end_word(1'b1, 1'b0, 0));
    expected_serial.push_back(serial_next++);
    irq_expected[FRAME_ERROR] = 1'b1;
    send_probe(taken);
    wait_drained("abort during a search", search_bound());
    irq_check("abort during a search");
    ready_mode = 0;
  endtask

  // RESETS
  string reset_case = "offset36_12";
  int reset_occasion = 0;
  int reset_search = 0;

  function automatic string kind_name(int kind);
    return kind == 1 ? "rst_n" : kind == 2 ? "hresetn" : "both resets";
  endfunction

  // An AHB write and read, or a read first, whose address phase is the first hclk cycle after release.
  task automatic first_access(int index);
    burst_clear();
    if (index % 2 == 0) begin
      burst_add(1'b1, THRESHOLD, 32'h0000_0A5A);
      burst_add(1'b0, THRESHOLD, 32'h0);
    end else begin
      burst_add(1'b0, CTRL, 32'h0);
      burst_add(1'b1, THRESHOLD, 32'h0000_0A5A);
      burst_add(1'b0, THRESHOLD, 32'h0);
    end
    ahb_burst();
    if (index % 2 != 0 && burst_data[0] !== register_reset(0))
      fail($sformatf("first read after hresetn: CTRL reads %08h", burst_data[0]));
    if (burst_data[burst_data.size() - 1] !== 32'h0000_0A5A)
      fail($sformatf("first write after hresetn: THRESHOLD reads %08h", burst_data[burst_data.size() - 1]));
  endtask

  task automatic decoy_writes(int occasion);
    int first = occasion_write_first[occasion];
    logic [31:0] data;
    for (int index = first; index < first + occasion_write_count[occasion]; index++) begin
      data = case_write_data[index];
      case (case_write_address[index])
        CTRL: data ^= 32'h2;
        CELL_ID: data ^= 32'h0A5;
        THRESHOLD: data ^= 32'h0100;
        default: ;
      endcase
      reg_write(case_write_address[index], data);
    end
    wait_pending("decoy configuration");
  endtask

  task automatic case_writes_back_to_back(int occasion, bit extra);
    int first = occasion_write_first[occasion];
    int count = occasion_write_count[occasion];
    burst_clear();
    for (int index = first; index < first + count; index++)
      burst_add(1'b1, case_write_address[index], case_write_data[index]);
    if (extra)
      burst_add(1'b1, case_write_address[first], case_write_data[first]);
    ahb_burst();
  endtask

  // Points: 0 in the burst, 1 in the search, 2 with a report waiting, 3 in a configuration transfer, 4 random.
  task automatic reset_scenario(int kind, int point, bit parity, int index);
    string what;
    logic [31:0] irq_before;
    logic [31:0] status;
    int result;
    int serial;
    int base;
    int beats = occasion_beat_count[reset_occasion];
    int ends_before;
    bit taken;
    bit occasion_running = point != 3;
    what = $sformatf("%s at point %0d, %s writes", kind_name(kind), point, parity ? "odd" : "even");
    note(what);
    ready_mode = 0;
    manual_ready = 1'b1;

    if (point == 3) begin
      decoy_writes(reset_occasion);
    end else begin
      case_writes(reset_occasion, parity);
    end
    if (index % 2 != 0)
      irq_clear();
    reg_read(IRQ_STATUS, irq_before);
    ends_before = ends_taken;
    base = beats_taken;
    serial = serial_next++;

    fork
      if (occasion_running) begin
        expect_occasion(reset_occasion, serial);
        if (point == 2) begin
          ready_mode = 3;
          manual_ready = 1'b0;
        end
        send_occasion(reset_occasion, serial, 1'b0);
      end
      begin
        case (point)
          0: begin
            int target = base + random_range(1, beats - 1);
            wait (beats_taken >= target);
          end
          1: begin
            wait (beats_taken == base + beats);
            repeat (random_range(reset_search / 10, reset_search * 6 / 10)) @(posedge clk);
            if (kind != 2) begin
              reg_read(STATUS, status);
              if (!status[SEARCHING])
                fail($sformatf("%s: STATUS reads %08h in the middle of a search", what, status));
            end
          end
          2: begin
            wait (beats_taken == base + beats);
            while (m_axis_tvalid !== 1'b1)
              @(posedge clk);
            repeat (random_range(0, 40)) @(posedge clk);
          end
          3: begin
            case_writes_back_to_back(reset_occasion, parity);
            repeat (random_range(0, 14)) @(posedge hclk);
          end
          default: repeat (random_range(1, beats + reset_search * 9 / 10)) @(posedge clk);
        endcase
        #(random_range(1, 120) * 0.1);
        case (kind)
          1: fork
            reset_pulse(1'b1, 1'b0, 0);
            begin
              repeat (5) @(posedge hclk);
              reg_read(STATUS, status);
              if (status[2:0] != 3'b000)
                fail($sformatf("%s: STATUS reads %08h while rst_n is low", what, status));
            end
          join
          2: begin
            reset_pulse(1'b0, 1'b1, 0);
            first_access(index);
          end
          default: begin
            reset_pulse(1'b1, 1'b1, index % 3);
            capture = 1'b1;
            captured.delete();
            fork
              first_access(index);
              send_probe(taken);
            join
          end
        endcase
      end
    join
    if (kind != 2) begin
      ready_mode = 0;
      manual_ready = 1'b1;
    end

    case (kind)
      1: begin
        // replayed without writes: the held configuration must come back by itself, and after a reset in a
        // transfer software waits for PENDING as before any occasion
        if (point == 3)
          wait_pending(what);
        fork
          begin
            serial = serial_next++;
            expect_occasion(reset_occasion, serial);
            send_occasion(reset_occasion, serial, 1'b0);
          end
          begin
            config_expect($sformatf("%s: registers after rst_n", what));
            reg_read(IRQ_STATUS, status);
            if ((status & irq_before) != irq_before)
              fail($sformatf("%s: IRQ_STATUS lost bits over rst_n: %08h before, %08h after", what, irq_before, status));
            if ((status & ~irq_before & 32'h6) != 0 || (status[DONE] && !irq_before[DONE] && ends_taken == ends_before))
              fail($sformatf("%s: IRQ_STATUS gained bits over rst_n: %08h before, %08h after", what, irq_before,
                             status));
          end
        join
        wait_drained(what, search_bound());
        repeat (12) @(posedge hclk);
        reg_read(IRQ_STATUS, status);
        if (!status[DONE])
          fail($sformatf("%s: DONE not set after the replayed occasion", what));
      end
      2: begin
        config_expect($sformatf("%s: registers after hresetn", what));
        manual_ready = 1'b1;
        wait_drained(what, search_bound());
        repeat (12) @(posedge hclk);
        reg_read(IRQ_STATUS, status);
        if (status[2:1] != 2'b00 || (occasion_running && end_taken_at > reset_at && !status[DONE])
            || (end_taken_at < reset_at - 40 * hclk_period && status[DONE]))
          fail($sformatf("%s: IRQ_STATUS reads %08h after hresetn (end-of-occasion word at %0.1f ns, reset at %0.1f ns)",
                         what, status, end_taken_at, reset_at));
        wait_pending(what);
        probe(result, 2000);
        if (result != 0)
          fail($sformatf("%s: the register reset values did not reach the occasion after hresetn (probe %0d)", what,
                         result));
      end
      default: begin
        repeat (300) @(posedge clk);
        capture = 1'b0;
        if (captured.size() != 0)
          fail($sformatf("%s: %s came out after both resets with ENABLE 0", what, word_text(captured[0])));
        config_expect($sformatf("%s: registers after both resets", what));
        reg_read(IRQ_STATUS, status);
        if (status[2:1] != 2'b00 || (status[DONE] && end_taken_at < reset_at - 40 * hclk_period))
          fail($sformatf("%s: IRQ_STATUS reads %08h after both resets", what, status));
      end
    endcase
    ready_mode = 0;

    // after hresetn alone the next scenario's occasion, fully checked, is the following one
    if (kind == 3)
      play_occasion(reset_occasion, 1'b1);
    wait_drained(what, search_bound());
  endtask

  // A reset at every hclk cycle of a configuration transfer; the clk side must end up with a complete set.
  task automatic reset_transfer_sweep(int kind);
    int result;
    bit from_b;
    for (int delay = 0; delay < 20; delay++) begin
      from_b = delay[0];
      set_probe(from_b, 1'b1);
      set_probe(!from_b, 1'b0);
      repeat (delay) @(posedge hclk);
      #(random_range(1, 190) * 0.1);
      reset_pulse(kind != 2, kind != 1, 0);
      if (kind != 1)
        set_probe(!from_b, 1'b0);
      wait_pending("transfer sweep");
      probe(result, 2000);
      if (result != (from_b ? 1 : 2))
        fail($sformatf("%s %0d hclk cycles after a configuration write: probe result %0d, expected the new set",
                       kind_name(kind), delay, result));
    end
  endtask

  // A reset at every hclk cycle of the transfer that carries DONE. irq has only DONE enabled, so whether DONE
  // reached IRQ_STATUS before the reset is seen on irq. A reset within one hclk cycle of the handshake comes
  // before the hclk side can have taken the event, which must then be set after release.
  task automatic reset_event_sweep(int kind);
    int result;
    bit taken;
    bit delivered;
    bit early;
    bit good;
    realtime taken_at;
    logic [31:0] status;
    for (int delay = 0; delay < 12; delay++) begin
      set_probe(1'b1, 1'b1);
      reg_write(IRQ_ENABLE, 32'h1);
      irq_clear();
      repeat (3) @(posedge hclk);
      captured.delete();
      capture = 1'b1;
      ready_mode = 3;
      manual_ready = 1'b0;
      send_probe(taken);
      while (m_axis_tvalid !== 1'b1)
        @(posedge clk);
      repeat (30) @(posedge clk);
      irq_rose_at = 0;
      @(negedge clk);
      manual_ready = 1'b1;
      @(posedge clk);
      taken_at = $realtime;
      repeat (delay) @(posedge hclk);
      #(random_range(1, 190) * 0.1);
      delivered = irq_rose_at != 0;
      early = $realtime - taken_at < hclk_period;
      reset_pulse(kind != 2, kind != 1, 0);
      ready_mode = 0;
      repeat (12) @(posedge hclk);
      reg_read(IRQ_STATUS, status);
      capture = 1'b0;
      case (kind)
        1: good = delivered ? status == 32'h5 : status == 32'h5 || status == 32'h4;
        2: good = early ? status == 32'h1 : status == 32'h1 || status == 32'h0;
        default: good = status == 32'h1 || status == 32'h0;
      endcase
      if (!good)
        fail($sformatf("%s %0d hclk cycles after DONE was raised: IRQ_STATUS reads %08h (irq %s before the reset)",
                       kind_name(kind), delay, status, delivered ? "had risen" : "had not risen"));
      set_probe(1'b1, 1'b1);
      probe(result, 2000);
      if (result != 2)
        fail($sformatf("%s %0d hclk cycles after an event: the next event gave probe result %0d", kind_name(kind),
                       delay, result));
    end
  endtask

  task automatic test_resets(int kind);
    int points[6];
    int first;
    void'($value$plusargs("reset_case=%s", reset_case));
    void'($value$plusargs("reset_occasion=%d", reset_occasion));
    load_case(reset_case);
    first = occasion_write_first[reset_occasion];
    for (int index = first; index < first + occasion_write_count[reset_occasion]; index++)
      if (case_write_address[index] == SUBCARRIERS)
        reset_search = 12 * (int'(case_write_data[index][9:8]) + 1) * 2 * ((512 + lanes - 1) / lanes) * 10;
    if (reset_search == 0)
      fail("the reset case has no SUBCARRIERS write");
    points = '{0, 1, 2, 3, 4, 4};
    foreach (points[index])
      reset_scenario(kind, points[index], index[0], index);
    reset_transfer_sweep(kind);
    reset_event_sweep(kind);
    play_occasion(reset_occasion, 1'b1);
    wait_drained("the last occasion", search_bound());
  endtask
