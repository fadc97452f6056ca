  // Directed runs, included in ric_tb

  int taps = 0;

  // Writable registers
  localparam int RW_COUNT = 6;
  localparam logic [15:0] RW_ADDRESS[RW_COUNT] = '{CTRL_ADDRESS, STEP_ADDRESS, SWEEP_ADDRESS,
                                                   DETECT_ADDRESS, FORCE_ADDRESS,
                                                   WEIGHT_SELECT_ADDRESS};
  localparam logic [31:0] RW_MASK[RW_COUNT] = '{CTRL_MASK, STEP_MASK, SWEEP_MASK, DETECT_MASK,
                                                FORCE_MASK, WEIGHT_SELECT_MASK};
  localparam logic [31:0] RW_RESET[RW_COUNT] = '{32'h0, STEP_RESET, 32'h0, DETECT_RESET, 32'h0,
                                                 32'h0};

  localparam logic [15:0] UNMAPPED[15] = '{16'h0038, 16'h003C, 16'h0040, 16'h0044, 16'h0100,
                                            16'h1000, 16'h1FFC, 16'h2400, 16'h2800, 16'h3000,
                                            16'h3FFC, 16'h6000, 16'h6008, 16'h7000, 16'h7FFC};

  // The bench's copy of the block's state
  logic [31:0] register_model[logic [15:0]];
  logic [31:0] memory_model[logic [15:0]];

  // Batches of pipelined transfers
  typedef struct {
    int          id;
    logic        write;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    ahb_result_e result;
  } batch_entry_t;

  batch_entry_t batch[$];

  task automatic batch_add(logic write, logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                           ahb_result_e result, logic [2:0] size = SIZE_WORD);
    batch_entry_t entry;
    entry.write = write;
    entry.address = address;
    entry.value = value;
    entry.mask = mask;
    entry.result = result;
    ahb.issue(ahb.transfer_request(write, address, value, size), entry.id);
    batch.push_back(entry);
  endtask

  task automatic batch_finish();
    batch_entry_t entry;
    ahb_outcome_t outcome;
    while (batch.size() > 0) begin
      entry = batch.pop_front();
      ahb.await(entry.id, outcome);
      if (entry.write)
        check(outcome.result == entry.result,
              $sformatf("write %08h to %04h ended %s, expected %s", entry.value, entry.address,
                        result_name(outcome.result), result_name(entry.result)));
      else
        check(outcome.result == entry.result
              && (entry.result != RESULT_OKAY || (outcome.rdata & entry.mask) == (entry.value & entry.mask)),
              $sformatf("read %04h gave %08h %s, expected %08h under mask %08h, %s", entry.address,
                        outcome.rdata, result_name(outcome.result), entry.value, entry.mask,
                        result_name(entry.result)));
    end
  endtask

  task automatic memory_write(logic [15:0] address, logic [31:0] data);
    batch_add(1'b1, address, data, '1, RESULT_OKAY);
    memory_model[address] = data;
  endtask

  task automatic memory_verify(logic [15:0] address);
    batch_add(1'b0, address, memory_model[address], '1, RESULT_OKAY);
  endtask

  task automatic memory_verify_all();
    foreach (memory_model[address])
      memory_verify(address);
    batch_finish();
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    batch_add(1'b1, address, data, '1, RESULT_OKAY);
    for (int k = 0; k < RW_COUNT; k++)
      if (RW_ADDRESS[k] == address)
        register_model[address] = data & RW_MASK[k];
  endtask

  task automatic registers_reset_model();
    for (int k = 0; k < RW_COUNT; k++)
      register_model[RW_ADDRESS[k]] = RW_RESET[k];
    register_model[ERRORS_ADDRESS] = 32'h0;
  endtask

  // Every register as the model expects it; STATUS only for its RUNNING bit
  task automatic registers_verify();
    for (int k = 0; k < RW_COUNT; k++)
      batch_add(1'b0, RW_ADDRESS[k], register_model[RW_ADDRESS[k]], '1, RESULT_OKAY);
    batch_add(1'b0, ERRORS_ADDRESS, register_model[ERRORS_ADDRESS], '1, RESULT_OKAY);
    batch_add(1'b0, ID_ADDRESS, ID_PREFIX | 32'(taps), '1, RESULT_OKAY);
    batch_finish();
  endtask

  task automatic check_reset_state();
    registers_verify();
    batch_add(1'b0, STATUS_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_add(1'b0, DETECTION_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_add(1'b0, TARGET_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_add(1'b0, WEIGHT_I_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_add(1'b0, WEIGHT_Q_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_finish();
  endtask

  // Start of every directed run
  task automatic start_directed();
    logic [31:0] id;
    stream_enable = 1'b1;
    passthrough_check = 1'b1;
    wait_hclk(16);
    hresetn = 1'b1;
    while (edge_count < 80)
      @(negedge clk);
    rst_n = 1'b1;
    run_start_edge = edge_count + 3;
    wait_core_ready();
    read_okay(ID_ADDRESS, id);
    taps = int'(id[7:0]);
    check(id[31:8] == ID_PREFIX[31:8] && taps >= 3 && taps <= 5,
          $sformatf("ID reads %08h, expected 524943 and TAPS of 3 to 5", id));
    registers_reset_model();
  endtask

  // Engine running on the generated stream, then ERRORS.ANTENNA_ORDER set
  task automatic enable_engine();
    register_write(CTRL_ADDRESS, 32'h1);
    batch_finish();
    wait_clk(64);
    batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_RUNNING, '1, RESULT_OKAY);
    batch_finish();
  endtask

  task automatic raise_antenna_error();
    wrong_antenna_request = 1'b1;
    while (wrong_antenna_request)
      @(negedge clk);
    wait_clk(16);
    register_model[ERRORS_ADDRESS] = 32'h1;
    batch_add(1'b0, ERRORS_ADDRESS, 32'h1, '1, RESULT_OKAY);
    batch_finish();
  endtask

  // Random start state: registers, the engine, the error flag and memories
  task automatic load_random_state(int entries);
    logic [31:0] value;
    enable_engine();
    register_write(STEP_ADDRESS, random_word());
    // Sweeps stay long and the threshold above any magnitude, so that no
    // decision or history write can land inside the run.
    value = random_word();
    value[21:20] = 2'b11;
    register_write(SWEEP_ADDRESS, value);
    register_write(DETECT_ADDRESS, random_word() | 32'h000F_FFFF);
    register_write(FORCE_ADDRESS, random_word() & ~FORCE_GO);
    register_write(WEIGHT_SELECT_ADDRESS, random_word());
    for (int k = 0; k < entries; k++) begin
      memory_write(store_address(random_below(8), random_below(512), random_below(2)), random_word());
      memory_write(history_address(random_below(256)), random_word());
    end
    batch_finish();
    raise_antenna_error();
  endtask

  // ---------------------------------------------------------------------
  // Registers, memories and the AHB port
  // ---------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;

    // Reset values
    check_reset_state();

    // Writable bits
    for (int k = 0; k < RW_COUNT; k++) begin
      value = RW_ADDRESS[k] == FORCE_ADDRESS ? ~FORCE_GO : '1;
      batch_add(1'b1, RW_ADDRESS[k], value, '1, RESULT_OKAY);
      batch_add(1'b0, RW_ADDRESS[k], RW_MASK[k], '1, RESULT_OKAY);
      value = random_word() & ~FORCE_GO;
      batch_add(1'b1, RW_ADDRESS[k], value, '1, RESULT_OKAY);
      batch_add(1'b0, RW_ADDRESS[k], value & RW_MASK[k], '1, RESULT_OKAY);
      batch_add(1'b1, RW_ADDRESS[k], 32'h0, '1, RESULT_OKAY);
      batch_add(1'b0, RW_ADDRESS[k], 32'h0, '1, RESULT_OKAY);
      batch_add(1'b1, RW_ADDRESS[k], RW_RESET[k], '1, RESULT_OKAY);
    end
    batch_finish();

    // Read-only registers ignore writes
    batch_add(1'b1, ID_ADDRESS, random_word(), '1, RESULT_OKAY);
    batch_add(1'b1, STATUS_ADDRESS, '1, '1, RESULT_OKAY);
    batch_add(1'b1, DETECTION_ADDRESS, '1, '1, RESULT_OKAY);
    batch_add(1'b1, HANDOFFS_ADDRESS, '1, '1, RESULT_OKAY);
    batch_add(1'b1, TARGET_ADDRESS, '1, '1, RESULT_OKAY);
    batch_add(1'b1, WEIGHT_I_ADDRESS, '1, '1, RESULT_OKAY);
    batch_add(1'b1, WEIGHT_Q_ADDRESS, '1, '1, RESULT_OKAY);
    batch_finish();
    check_reset_state();

    // ANTENNA_ORDER is set only while the engine runs, and clears on a one
    wrong_antenna_request = 1'b1;
    wait_clk(32);
    batch_add(1'b0, ERRORS_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_finish();
    enable_engine();
    raise_antenna_error();
    batch_add(1'b1, ERRORS_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_add(1'b0, ERRORS_ADDRESS, 32'h1, '1, RESULT_OKAY);
    batch_add(1'b1, ERRORS_ADDRESS, 32'hFFFF_FFFE, '1, RESULT_OKAY);
    batch_add(1'b0, ERRORS_ADDRESS, 32'h1, '1, RESULT_OKAY);
    batch_add(1'b1, ERRORS_ADDRESS, 32'h1, '1, RESULT_OKAY);
    batch_add(1'b0, ERRORS_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_finish();
    register_model[ERRORS_ADDRESS] = 32'h0;

    // Weights stay zero without a reference, for every antenna and tap
    for (int antenna = 0; antenna < 8; antenna++)
      for (int tap = 0; tap < 8; tap++) begin
        batch_add(1'b1, WEIGHT_SELECT_ADDRESS, 32'(tap * 16 + antenna), '1, RESULT_OKAY);
        batch_add(1'b0, WEIGHT_I_ADDRESS, 32'h0, '1, RESULT_OKAY);
        batch_add(1'b0, WEIGHT_Q_ADDRESS, 32'h0, '1, RESULT_OKAY);
      end
    batch_add(1'b0, WEIGHT_SELECT_ADDRESS, 32'h77, '1, RESULT_OKAY);
    batch_finish();
    register_model[WEIGHT_SELECT_ADDRESS] = 32'h77;

    // Disable stops the engine
    register_write(CTRL_ADDRESS, 32'h0);
    batch_finish();
    wait_clk(16);
    batch_add(1'b0, STATUS_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_finish();
    registers_verify();
  endtask

  task automatic test_memories();
    int          words[$];
    logic [31:0] value;
    logic [31:0] reference[logic [15:0]];

    // History, every entry
    for (int entry = 0; entry < 256; entry++)
      memory_write(history_address(entry), random_word());
    batch_finish();
    for (int entry = 0; entry < 256; entry++)
      memory_verify(history_address(entry));
    batch_finish();

    // Store, every candidate, words on each address bit
    words = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511, 510, 341, 170};
    for (int k = 0; k < 6; k++)
      words.push_back(random_below(512));
    for (int candidate = 0; candidate < 8; candidate++)
      foreach (words[k])
        for (int part = 0; part < 2; part++)
          memory_write(store_address(candidate, words[k], part), random_word());
    batch_finish();
    memory_verify_all();

    // Reference halves are read-only
    for (int half = 0; half < 2; half++)
      foreach (words[k])
        for (int part = 0; part < 2; part++) begin
          read_okay(reference_address(half, words[k], part), value);
          reference[reference_address(half, words[k], part)] = value;
          batch_add(1'b1, reference_address(half, words[k], part), ~value, '1, RESULT_ERROR);
          batch_add(1'b0, reference_address(half, words[k], part), value, '1, RESULT_OKAY);
          batch_finish();
        end

    // Narrow and wide sizes end ERROR in every window and change nothing
    memory_write(store_address(2, 7, 0), random_word());
    memory_write(store_address(2, 7, 1), random_word());
    batch_finish();
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      sized_expect(1'b1, CTRL_ADDRESS, 3'(size), RESULT_ERROR);
      sized_expect(1'b1, STEP_ADDRESS, 3'(size), RESULT_ERROR);
      sized_expect(1'b0, STEP_ADDRESS, 3'(size), RESULT_ERROR);
      sized_expect(1'b1, history_address(3), 3'(size), RESULT_ERROR);
      sized_expect(1'b0, history_address(3), 3'(size), RESULT_ERROR);
      sized_expect(1'b1, store_address(2, 7, 0), 3'(size), RESULT_ERROR);
      sized_expect(1'b0, store_address(2, 7, 1), 3'(size), RESULT_ERROR);
      sized_expect(1'b0, reference_address(1, 5, 1), 3'(size), RESULT_ERROR);
    end

    // Misaligned words end ERROR and change nothing
    for (int offset = 1; offset < 4; offset++) begin
      sized_expect(1'b1, CTRL_ADDRESS + 16'(offset), SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b1, STEP_ADDRESS + 16'(offset), SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b0, STEP_ADDRESS + 16'(offset), SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b1, history_address(3) + 16'(offset), SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b0, history_address(3) + 16'(offset), SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b1, store_address(2, 7, 0) + 16'(offset), SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b0, store_address(2, 7, 1) + 16'(offset), SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b0, reference_address(0, 5, 0) + 16'(offset), SIZE_WORD, RESULT_ERROR);
    end

    // Unmapped addresses end ERROR and alias nothing
    foreach (UNMAPPED[k]) begin
      sized_expect(1'b1, UNMAPPED[k], SIZE_WORD, RESULT_ERROR);
      sized_expect(1'b0, UNMAPPED[k], SIZE_WORD, RESULT_ERROR);
    end

    registers_verify();
    memory_verify_all();
    foreach (reference[address])
      batch_add(1'b0, address, reference[address], '1, RESULT_OKAY);
    batch_finish();
  endtask

  // Half writes to the store, each read back
  task automatic test_half_writes();
    int candidate;
    candidate = random_below(8);

    // Known entries first
    for (int word = 0; word < 16; word++)
      for (int part = 0; part < 2; part++) begin
        memory_write(store_address(candidate, word, part), random_word());
        memory_write(store_address(candidate ^ 1, word, part), random_word());
      end
    batch_finish();

    // Lone low half, lone high half
    memory_write(store_address(candidate, 1, 0), random_word());
    batch_finish();
    memory_verify(store_address(candidate, 1, 0));
    memory_verify(store_address(candidate, 1, 1));
    batch_finish();
    memory_write(store_address(candidate, 2, 1), random_word());
    batch_finish();
    memory_verify(store_address(candidate, 2, 0));
    memory_verify(store_address(candidate, 2, 1));
    batch_finish();

    // Reversed order
    memory_write(store_address(candidate, 3, 1), random_word());
    memory_write(store_address(candidate, 3, 0), random_word());
    batch_finish();
    memory_verify(store_address(candidate, 3, 0));
    memory_verify(store_address(candidate, 3, 1));
    batch_finish();

    // Interleaved between entries of one macro, of both macros and of two candidates
    memory_write(store_address(candidate, 5, 0), random_word());
    memory_write(store_address(candidate, 9, 1), random_word());
    memory_write(store_address(candidate, 4, 0), random_word());
    memory_write(store_address(candidate, 11, 1), random_word());
    memory_write(store_address(candidate, 6, 1), random_word());
    memory_write(store_address(candidate, 6 ^ 1, 0), random_word());
    memory_write(store_address(candidate, 12, 0), random_word());
    memory_write(store_address(candidate ^ 1, 12, 1), random_word());
    memory_write(store_address(candidate, 12, 1), random_word());
    memory_write(store_address(candidate ^ 1, 12, 0), random_word());
    batch_finish();
    for (int word = 0; word < 16; word++)
      for (int part = 0; part < 2; part++) begin
        memory_verify(store_address(candidate, word, part));
        memory_verify(store_address(candidate ^ 1, word, part));
      end
    batch_finish();

    // Back to back, with no idle cycle between the writes and the reads
    for (int k = 0; k < 12; k++)
      memory_write(store_address(candidate, random_below(16), random_below(2)), random_word());
    for (int word = 0; word < 16; word++)
      for (int part = 0; part < 2; part++)
        memory_verify(store_address(candidate, word, part));
    batch_finish();
  endtask

  // Idle, busy and foreign transfers around ours
  task automatic test_protocol();
    ahb_request_t request;
    int           id;
    ahb_outcome_t outcome;
    logic [15:0]  address;

    // A write to another slave, with wait states, does not reach us
    for (int waits = 0; waits < 4; waits++) begin
      request = ahb.transfer_request(1'b1, CTRL_ADDRESS, 32'h1, SIZE_WORD);
      request.select = 1'b0;
      request.other_wait = waits;
      ahb.issue(request, id);
      request = ahb.transfer_request(1'b1, STEP_ADDRESS, random_word(), SIZE_WORD);
      request.select = 1'b0;
      request.other_wait = waits;
      ahb.issue(request, id);
      batch_add(1'b0, CTRL_ADDRESS, register_model[CTRL_ADDRESS], '1, RESULT_OKAY);
      batch_add(1'b0, STEP_ADDRESS, register_model[STEP_ADDRESS], '1, RESULT_OKAY);
      batch_finish();
      ahb.wait_idle();
    end

    // Selected idle cycles between transfers
    address = store_address(random_below(8), random_below(512), 0);
    memory_write(address, random_word());
    ahb.idle_cycles(3, 1'b1);
    memory_verify(address);
    ahb.idle_cycles(1, 1'b1);
    memory_write(address + 4, random_word());
    batch_finish();
    memory_verify(address + 4);
    batch_finish();

    // An incrementing burst with a busy cycle in it
    request = ahb.transfer_request(1'b1, address, random_word(), SIZE_WORD);
    memory_model[address] = request.wdata;
    ahb.issue(request, id);
    request.trans = TRANS_BUSY;
    request.address = address + 4;
    request.wdata = random_word();
    ahb.issue(request, id);
    request.trans = TRANS_SEQ;
    memory_model[address + 4] = request.wdata;
    ahb.issue(request, id);
    ahb.await(id, outcome);
    check(outcome.result == RESULT_OKAY, $sformatf("SEQ write ended %s", result_name(outcome.result)));
    request = ahb.transfer_request(1'b0, address, 32'h0, SIZE_WORD);
    ahb.issue(request, id);
    ahb.await(id, outcome);
    check(outcome.result == RESULT_OKAY && outcome.rdata == memory_model[address],
          $sformatf("read after burst gave %08h %s", outcome.rdata, result_name(outcome.result)));
    request.trans = TRANS_SEQ;
    request.address = address + 4;
    ahb.issue(request, id);
    ahb.await(id, outcome);
    check(outcome.result == RESULT_OKAY && outcome.rdata == memory_model[address + 4],
          $sformatf("SEQ read gave %08h %s", outcome.rdata, result_name(outcome.result)));

    // Transfers held while hready is low do not start
    for (int k = 0; k < 4; k++) begin
      request = ahb.transfer_request(1'b0, HANDOFFS_ADDRESS, 32'h0, SIZE_WORD);
      request.select = 1'b0;
      request.other_wait = 2 + k;
      ahb.issue(request, id);
      memory_write(store_address(k, k, 1), random_word());
      memory_verify(store_address(k, k, 1));
    end
    batch_finish();
  endtask

  task automatic test_ahb();
    test_registers();
    test_memories();
    test_half_writes();
    test_protocol();
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Traffic made of writes to entries set up beforehand, each written once,
  // and reads of entries that the traffic does not write
  typedef struct {
    int          id;
    logic        write;
    logic        is_register;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] reset_value;
  } traffic_t;

  traffic_t traffic[$];

  task automatic start_traffic(int count);
    traffic_t    item;
    logic [15:0] address;
    logic [15:0] settled[$];
    logic [15:0] pool[$];
    foreach (memory_model[known])
      settled.push_back(known);
    while (pool.size() < count) begin
      address = random_below(2) != 0 ? store_address(random_below(8), random_below(512), random_below(2))
                                : history_address(random_below(256));
      if (!memory_model.exists(address)) begin
        memory_write(address, random_word());
        pool.push_back(address);
      end
    end
    batch_finish();
    for (int k = 0; k < count; k++) begin
      item.is_register = 1'b0;
      item.reset_value = 32'h0;
      case (random_below(4))
        0, 1: begin
          item.write = 1'b1;
          item.address = pool.pop_front();
          item.value = random_word();
          item.old_value = memory_model[item.address];
          memory_model[item.address] = item.value;
        end
        2: begin
          item.write = 1'b0;
          item.address = settled[random_below(settled.size())];
          item.value = memory_model[item.address];
        end
        default: begin
          item.write = 1'b0;
          item.is_register = 1'b1;
          item.address = RW_ADDRESS[random_below(RW_COUNT)];
          item.value = register_model[item.address];
          for (int r = 0; r < RW_COUNT; r++)
            if (RW_ADDRESS[r] == item.address)
              item.reset_value = RW_RESET[r];
        end
      endcase
      ahb.issue(ahb.transfer_request(item.write, item.address, item.value, SIZE_WORD), item.id);
      traffic.push_back(item);
    end
  endtask

  // Judges the traffic against one core reset, or against hresetn when
  // core is clear. A write that may or may not have landed is read back,
  // and the model follows what is found.
  task automatic finish_traffic(logic core, realtime reset_time, realtime normal_time);
    traffic_t     item;
    ahb_outcome_t outcome;
    logic         ended_before;
    logic         error_required;
    logic         okay_required;
    logic         may_land[logic [15:0]];
    logic [31:0]  previous[logic [15:0]];
    logic [31:0]  value;
    string        what;
    while (traffic.size() > 0) begin
      item = traffic.pop_front();
      ahb.await(item.id, outcome);
      what = $sformatf("%s %04h accepted at %0.3f ns", item.write ? "write" : "read", item.address,
                       outcome.accept_time);
      if (core) begin
        ended_before = outcome.end_time < reset_time;
        error_required = outcome.accept_time >= reset_time + BRIDGE_MARGIN * hclk_period_ns
                         && outcome.accept_time <= normal_time - period_ns;
        okay_required = outcome.accept_time >= normal_time + BRIDGE_MARGIN * hclk_period_ns;
        if (ended_before || okay_required)
          check(outcome.result == RESULT_OKAY,
                $sformatf("%s, outside the core reset, ended %s", what, result_name(outcome.result)));
        else if (error_required)
          check(outcome.result == RESULT_ERROR,
                $sformatf("%s, inside the core reset, ended %s", what, result_name(outcome.result)));
        else
          check(outcome.result != RESULT_RESET, $sformatf("%s cut with hresetn high", what));
        if (!item.write && outcome.result == RESULT_OKAY) begin
          if (item.is_register && !ended_before)
            check(outcome.rdata == item.reset_value || (!okay_required && outcome.rdata == item.value),
                  $sformatf("%s across the core reset gave %08h", what, outcome.rdata));
          else
            check(outcome.rdata == item.value,
                  $sformatf("%s gave %08h, expected %08h", what, outcome.rdata, item.value));
        end
        if (item.write && outcome.result != RESULT_OKAY) begin
          may_land[item.address] = !error_required;
          previous[item.address] = item.old_value;
        end
      end else begin
        check(outcome.result != RESULT_ERROR, $sformatf("%s ended ERROR around hresetn", what));
        if (!item.write && outcome.result == RESULT_OKAY)
          check(outcome.rdata == item.value,
                $sformatf("%s gave %08h, expected %08h", what, outcome.rdata, item.value));
        if (item.write && outcome.result != RESULT_OKAY) begin
          may_land[item.address] = 1'b1;
          previous[item.address] = item.old_value;
        end
      end
    end

    foreach (may_land[address]) begin
      read_okay(address, value);
      if (may_land[address])
        check(value == memory_model[address] || value == previous[address],
              $sformatf("entry %04h holds %08h after an interrupted write of %08h over %08h",
                        address, value, memory_model[address], previous[address]));
      else
        check(value == previous[address],
              $sformatf("entry %04h holds %08h after a write of %08h that ended ERROR, expected %08h",
                        address, value, memory_model[address], previous[address]));
      memory_model[address] = value;
    end
  endtask

  // An access right after a reset. A write that ends ERROR must leave the
  // entry as it was, and the block must serve one from the deadline on.
  task automatic write_until_served(logic [15:0] address, longint start_cycle, realtime deadline);
    ahb_request_t request;
    ahb_outcome_t outcome;
    int           id;
    logic [31:0]  value;
    logic [31:0]  found;
    ahb_result_e  result;
    forever begin
      value = random_word();
      request = ahb.transfer_request(1'b1, address, value, SIZE_WORD);
      request.start_cycle = start_cycle;
      ahb.issue(request, id);
      ahb.await(id, outcome);
      start_cycle = 0;
      if (outcome.result == RESULT_OKAY) begin
        memory_model[address] = value;
        memory_verify(address);
        batch_finish();
        return;
      end
      check(outcome.result == RESULT_ERROR && outcome.accept_time < deadline,
            $sformatf("write to %04h accepted at %0.3f ns ended %s", address, outcome.accept_time,
                      result_name(outcome.result)));
      if (outcome.accept_time >= deadline)
        return;
      do
        ahb.read(address, found, result);
      while (result == RESULT_ERROR && $realtime < deadline + 100.0);
      check(result == RESULT_OKAY && found == memory_model[address],
            $sformatf("entry %04h holds %08h after a write that ended ERROR, expected %08h",
                      address, found, memory_model[address]));
    end
  endtask

  function automatic logic [15:0] known_store_entry();
    logic [15:0] address;
    do
      address = store_address(random_below(8), random_below(512), random_below(2));
    while (!memory_model.exists(address) && random_below(64) != 0);
    return address;
  endfunction

  // rst_n alone, in mid-traffic
  task automatic core_reset_in_traffic();
    logic [15:0] address;
    realtime     reset_time;
    longint      release_cycle;
    address = store_address(random_below(8), random_below(512), random_below(2));
    memory_write(address, random_word());
    batch_finish();
    start_traffic(40);
    wait_hclk(40 + random_below(60));
    core_reset(CORE_RESET_CYCLES);
    reset_time = first_reset_time;
    release_cycle = ahb.hclk_count + 1;
    write_until_served(address, release_cycle,
                       $realtime + 3 * period_ns + (BRIDGE_MARGIN + 1) * hclk_period_ns);
    finish_traffic(1'b1, reset_time, first_normal_time);
    registers_reset_model();
    wait_core_ready();
    check_reset_state();
    memory_verify_all();
  endtask

  // hresetn alone, in mid-traffic, then a write in the first hclk cycle
  task automatic ahb_reset_in_traffic();
    logic [15:0] address;
    longint      release_cycle;
    address = store_address(random_below(8), random_below(512), random_below(2));
    memory_write(address, random_word());
    batch_finish();
    start_traffic(40);
    wait_hclk(40 + random_below(60));
    for (int k = 0; k < 100 && !ahb.data_busy; k++)
      @(negedge hclk);
    check(ahb.data_busy, "no transfer in flight for hresetn to cut");
    ahb_reset(AHB_RESET_CYCLES);
    release_cycle = ahb.hclk_count + 1;
    write_until_served(address, release_cycle, 0.0);
    finish_traffic(1'b0, 0.0, 0.0);
    registers_verify();
    batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_RUNNING, '1, RESULT_OKAY);
    batch_finish();
    memory_verify_all();
  endtask

  // Both resets at their minimum lengths, asserted together. The first
  // transfer after hresetn meets the core still in reset.
  task automatic both_resets_together();
    ahb_request_t request;
    ahb_outcome_t outcome;
    int           id;
    logic [15:0]  address;
    address = store_address(random_below(8), random_below(512), random_below(2));
    memory_write(address, random_word());
    batch_finish();
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        ahb_reset(AHB_RESET_CYCLES);
        request = ahb.transfer_request(1'b1, address, ~memory_model[address], SIZE_WORD);
        request.start_cycle = ahb.hclk_count + 1;
        ahb.issue(request, id);
        ahb.await(id, outcome);
        check(outcome.result == RESULT_ERROR,
              $sformatf("write in the first hclk cycle after hresetn, core in reset, ended %s",
                        result_name(outcome.result)));
      end
    join
    registers_reset_model();
    wait_core_ready();
    check_reset_state();
    memory_verify_all();
  endtask

  // Both resets released together, then a write in the first hclk cycle
  task automatic both_resets_released_together();
    logic [15:0] address;
    longint      release_cycle;
    address = store_address(random_below(8), random_below(512), random_below(2));
    memory_write(address, random_word());
    batch_finish();
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_clk(CORE_RESET_CYCLES - 20);
        ahb_reset(AHB_RESET_CYCLES);
      end
    join
    release_cycle = ahb.hclk_count + 1;
    write_until_served(address, release_cycle,
                       $realtime + 3 * period_ns + (BRIDGE_MARGIN + 2) * hclk_period_ns);
    registers_reset_model();
    wait_core_ready();
    check_reset_state();
    memory_verify_all();
  endtask

  task automatic test_resets();
    for (int round = 0; round < 2; round++) begin
      load_random_state(8);
      core_reset_in_traffic();

      load_random_state(8);
      ahb_reset_in_traffic();

      load_random_state(8);
      both_resets_together();

      load_random_state(8);
      both_resets_released_together();
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets swept over one transfer between the clocks
  // ---------------------------------------------------------------------

  typedef enum int {
    SWEEP_STORE_WRITE,
    SWEEP_REGISTER_WRITE,
    SWEEP_FORCE,
    SWEEP_STORE_READ
  } sweep_kind_e;

  // Undisturbed length of a store write, from driving its address to its end
  task automatic measure_transfer(output int clk_cycles, output int hclk_cycles);
    ahb_request_t request;
    ahb_outcome_t outcome;
    int           id;
    realtime      driven;
    longint       start_cycle;
    start_cycle = ahb.hclk_count + 2;
    request = ahb.transfer_request(1'b1, store_address(1, 100, 0), random_word(), SIZE_WORD);
    memory_model[request.address] = request.wdata;
    request.start_cycle = start_cycle;
    ahb.issue(request, id);
    while (ahb.hclk_count < start_cycle)
      @(negedge hclk);
    driven = $realtime;
    ahb.await(id, outcome);
    check(outcome.result == RESULT_OKAY, "undisturbed store write did not end OKAY");
    clk_cycles = int'((outcome.end_time - driven) / period_ns) + 1;
    hclk_cycles = int'(outcome.end_cycle - start_cycle);
    $display("store write: %0d hclk cycles from address to end (%0d clk cycles)", hclk_cycles,
             clk_cycles);
  endtask

  // One sweep point. Offset 0 asserts the reset at the first falling edge
  // of its own clock after the one before the transfer's address phase,
  // and each step moves it one cycle of that clock later.
  task automatic sweep_point(sweep_kind_e kind, logic core, int offset);
    ahb_request_t request;
    ahb_outcome_t outcome;
    ahb_outcome_t first;
    int           id;
    logic [15:0]  address;
    logic [15:0]  partner;
    logic [15:0]  fresh;
    logic [15:0]  sentinel[$];
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    logic [31:0]  value;
    longint       start_cycle;
    longint       release_cycle;
    string        where;
    where = $sformatf("%s sweep offset %0d", core ? "rst_n" : "hresetn", offset);

    // Known state
    address = store_address(random_below(8), 1 + random_below(510), random_below(2));
    partner = address ^ 16'h0004;
    fresh = address ^ 16'h0008;
    sentinel = '{store_address(0, 0, 0), store_address(0, 0, 1), address & 16'hF000,
                 (address & 16'hF000) | 16'h0004, history_address(0)};
    memory_write(address, random_word());
    memory_write(partner, random_word());
    memory_write(fresh, random_word());
    foreach (sentinel[k])
      memory_write(sentinel[k], random_word());
    register_write(STEP_ADDRESS, random_word());
    batch_finish();

    // The transfer and the reset
    old_value = memory_model[address];
    new_value = random_word();
    case (kind)
      SWEEP_STORE_WRITE: request = ahb.transfer_request(1'b1, address, new_value, SIZE_WORD);
      SWEEP_STORE_READ: request = ahb.transfer_request(1'b0, address, 32'h0, SIZE_WORD);
      SWEEP_REGISTER_WRITE: begin
        old_value = register_model[STEP_ADDRESS];
        new_value = old_value ^ STEP_MASK;
        request = ahb.transfer_request(1'b1, STEP_ADDRESS, new_value, SIZE_WORD);
      end
      default:
        request = ahb.transfer_request(1'b1, FORCE_ADDRESS, FORCE_GO | (new_value & FORCE_MASK),
                                       SIZE_WORD);
    endcase
    start_cycle = ahb.hclk_count + 3;
    request.start_cycle = start_cycle;
    ahb.issue(request, id);
    while (ahb.hclk_count < start_cycle - 1)
      @(negedge hclk);
    if (core) begin
      wait_clk(offset);
      core_reset(CORE_RESET_CYCLES);
    end else begin
      wait_hclk(offset);
      ahb_reset(AHB_RESET_CYCLES);
    end
    release_cycle = ahb.hclk_count + 1;
    ahb.await(id, outcome);
    check(outcome.result != (core ? RESULT_RESET : RESULT_ERROR),
          $sformatf("%s: swept transfer ended %s", where, result_name(outcome.result)));

    // A transfer in the first hclk cycle after the reset
    if (core) begin
      write_until_served(fresh, release_cycle,
                         $realtime + 3 * period_ns + (BRIDGE_MARGIN + 1) * hclk_period_ns);
      registers_reset_model();
      wait_core_ready();
    end else begin
      request = ahb.transfer_request(1'b0, fresh, 32'h0, SIZE_WORD);
      request.start_cycle = release_cycle;
      ahb.issue(request, id);
      ahb.await(id, first);
      check(first.result == RESULT_OKAY && first.rdata == memory_model[fresh],
            $sformatf("%s: read of %04h in the first hclk cycle after hresetn gave %08h %s, expected %08h",
                      where, fresh, first.rdata, result_name(first.result), memory_model[fresh]));
      memory_write(fresh, random_word());
      memory_verify(fresh);
      batch_finish();
    end

    // Outcome of the swept transfer
    case (kind)
      SWEEP_STORE_WRITE: begin
        read_okay(address, value);
        if (outcome.result == RESULT_OKAY)
          check(value == new_value,
                $sformatf("%s: write to %04h ended OKAY but the entry holds %08h, not %08h",
                          where, address, value, new_value));
        else
          check(value == new_value || value == old_value,
                $sformatf("%s: entry %04h holds %08h after an interrupted write of %08h over %08h",
                          where, address, value, new_value, old_value));
        memory_model[address] = value;
      end
      SWEEP_STORE_READ:
        check(outcome.result != RESULT_OKAY || outcome.rdata == old_value,
              $sformatf("%s: read of %04h gave %08h, expected %08h", where, address, outcome.rdata,
                        old_value));
      SWEEP_REGISTER_WRITE: begin
        // After a core reset STEP must hold its reset value, so a request
        // raised before the reset never runs after it.
        if (!core) begin
          read_okay(STEP_ADDRESS, value);
          if (outcome.result == RESULT_OKAY)
            check(value == (new_value & STEP_MASK),
                  $sformatf("%s: STEP write ended OKAY but STEP holds %08h", where, value));
          else
            check(value == (new_value & STEP_MASK) || value == old_value,
                  $sformatf("%s: STEP holds %08h after an interrupted write", where, value));
          register_model[STEP_ADDRESS] = value;
        end
      end
      default: begin
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0, '1, RESULT_OKAY);
        batch_add(1'b0, TARGET_ADDRESS, 32'h0, '1, RESULT_OKAY);
        batch_add(1'b0, STATUS_ADDRESS, 32'h0, '1, RESULT_OKAY);
        batch_finish();
        wait_clk(100);
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0, '1, RESULT_OKAY);
        batch_add(1'b0, STATUS_ADDRESS, 32'h0, '1, RESULT_OKAY);
        batch_finish();
      end
    endcase

    // Unrelated entries are untouched, and the registers are as expected
    foreach (sentinel[k])
      memory_verify(sentinel[k]);
    memory_verify(partner);
    batch_finish();
    registers_verify();
  endtask

  task automatic test_reset_sweep();
    int clk_cycles;
    int hclk_cycles;
    measure_transfer(clk_cycles, hclk_cycles);
    for (int offset = 0; offset <= clk_cycles + 4; offset++) begin
      sweep_point(SWEEP_STORE_WRITE, 1'b1, offset);
      sweep_point(SWEEP_REGISTER_WRITE, 1'b1, offset);
      sweep_point(SWEEP_FORCE, 1'b1, offset);
    end
    for (int offset = 0; offset <= hclk_cycles + 2; offset++) begin
      sweep_point(SWEEP_STORE_WRITE, 1'b0, offset);
      sweep_point(SWEEP_STORE_READ, 1'b0, offset);
      sweep_point(SWEEP_REGISTER_WRITE, 1'b0, offset);
    end
  endtask

  // ---------------------------------------------------------------------
  // Handoff copy, switch and status, from forced requests
  // ---------------------------------------------------------------------

  // Loads words of a candidate with random data and remembers their samples
  logic [15:0] candidate_sample[int];

  task automatic write_candidate_part(int candidate, int word, int part, logic [31:0] value);
    memory_write(store_address(candidate, word, part), value);
    candidate_sample[candidate * 2048 + word * 4 + part * 2] = value[15:0];
    candidate_sample[candidate * 2048 + word * 4 + part * 2 + 1] = value[31:16];
  endtask

  task automatic load_candidate_words(int candidate, int words[$]);
    foreach (words[k])
      for (int part = 0; part < 2; part++)
        write_candidate_part(candidate, words[k], part, random_word());
    batch_finish();
  endtask

  // Entry n of the half holds sample (n - lag + LEAD) mod 2048 of the candidate
  task automatic verify_half(int half, int candidate, int lag);
    int          lead;
    int          source;
    int          entry;
    logic [31:0] value;
    int          compared;
    logic        read_done[int];
    lead = (taps - 1) / 2;
    compared = 0;
    foreach (candidate_sample[key]) begin
      if (key / 2048 != candidate)
        continue;
      source = key % 2048;
      entry = (source + lag - lead + 4096) % 2048;
      if (read_done.exists(entry / 2))
        continue;
      read_done[entry / 2] = 1'b1;
      read_okay(reference_address(half, entry / 4, (entry / 2) % 2), value);
      for (int k = 0; k < 2; k++) begin
        source = ((entry / 2) * 2 + k - lag + lead + 4096) % 2048;
        if (candidate_sample.exists(candidate * 2048 + source)) begin
          compared++;
          check(value[16 * k +: 16] == candidate_sample[candidate * 2048 + source],
                $sformatf("half %0d entry %0d holds %04h, expected sample %0d of candidate %0d (%04h) at lag %0d",
                          half, (entry / 2) * 2 + k, value[16 * k +: 16], source, candidate,
                          candidate_sample[candidate * 2048 + source], lag));
        end
      end
    end
    check(compared >= 64, $sformatf("only %0d reference entries compared", compared));
  endtask

  function automatic logic [31:0] status_value(int half, int candidate, int lag, logic held,
                                               logic pending);
    return 32'(lag) << 16 | 32'(candidate) << 8 | 32'(half) << STATUS_ACTIVE_HALF
           | 32'(held) << STATUS_REQUEST_HELD | 32'(pending) << STATUS_SWITCH_PENDING
           | 32'h1 << STATUS_REF_VALID;
  endfunction

  task automatic wait_time_index(longint cycle);
    while (edge_count - first_normal_edge < cycle)
      @(negedge clk);
  endtask

  task automatic force_handoff(int candidate, int lag);
    register_write(FORCE_ADDRESS, FORCE_GO | 32'(lag) << 16 | 32'(candidate));
    batch_finish();
  endtask

  // ---------------------------------------------------------------------
  // Sweeps and decisions, computed from the specification
  // ---------------------------------------------------------------------

  localparam int BURST_STEP = 300;
  localparam int BURST_STEPS = 64;
  localparam int PERIOD_CYCLES = 16384;
  localparam int DECISION_STEP = 512;
  localparam int SWEEPS = 4;

  // Loop bounds kept in variables, so that Verilator does not unroll the
  // correlation into the generated code
  int burst_steps = BURST_STEPS;
  int candidate_count = 8;
  int lag_count = 32;

  int lag_starts[SWEEPS];
  int window_i[SWEEPS][BURST_STEPS];
  int window_q[SWEEPS][BURST_STEPS];
  int history_magnitude[SWEEPS][8];
  int history_lag[SWEEPS][8];

  function automatic int capture_value(int sum, int shift);
    int value;
    value = shift == 0 ? sum : (sum + (1 << (shift - 1))) >>> shift;
    return value > 127 ? 127 : value < -127 ? -127 : value;
  endfunction

  // Sixteen steps of all eight antennas in the given period; the window
  // holds zero in every other step
  task automatic plan_burst(int period, int shift);
    int     sum_i;
    int     sum_q;
    int     value_i;
    int     value_q;
    longint line;
    for (int step = 0; step < burst_steps; step++) begin
      sum_i = 0;
      sum_q = 0;
      for (int antenna = 0; antenna < candidate_count; antenna++) begin
        line = longint'(period) * PERIOD_CYCLES + (BURST_STEP + step) * 8 + antenna;
        value_i = random_below(128) - 64;
        value_q = random_below(128) - 64;
        scripted_sample[line] = {1'b1, 1'(random_below(8) == 0), 3'(antenna), 16'(value_i),
                                 16'(value_q)};
        sum_i += value_i;
        sum_q += value_q;
      end
      window_i[period][step] = capture_value(sum_i, shift);
      window_q[period][step] = capture_value(sum_q, shift);
    end
  endtask

  function automatic int sign_of(logic [7:0] value);
    return value[7] ? -1 : 1;
  endfunction

  // Best magnitude and lag of each candidate over one sweep of 32 lags
  task automatic correlate(int sweep, int lag_start);
    int position;
    int sum_i;
    int sum_q;
    int magnitude;
    int lag;
    logic [15:0] sample;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      for (int offset = 0; offset < lag_count; offset++) begin
        lag = (lag_start + offset) % 2048;
        sum_i = 0;
        sum_q = 0;
        for (int step = 0; step < burst_steps; step++) begin
          position = (BURST_STEP + step - lag + 2048) % 2048;
          if (!candidate_sample.exists(candidate * 2048 + position))
            fail($sformatf("sample %0d of candidate %0d was not loaded", position, candidate));
          sample = candidate_sample[candidate * 2048 + position];
          sum_i += window_i[sweep][step] * sign_of(sample[7:0])
                   + window_q[sweep][step] * sign_of(sample[15:8]);
          sum_q += window_q[sweep][step] * sign_of(sample[7:0])
                   - window_i[sweep][step] * sign_of(sample[15:8]);
        end
        magnitude = (sum_i < 0 ? -sum_i : sum_i) + (sum_q < 0 ? -sum_q : sum_q);
        if (offset == 0 || magnitude > history_magnitude[sweep][candidate]) begin
          history_magnitude[sweep][candidate] = magnitude;
          history_lag[sweep][candidate] = lag;
        end
      end
    end
  endtask

  function automatic logic near_lag(int first, int second);
    int distance;
    distance = (first - second + 2048) % 2048;
    return distance <= 1 || distance == 2047;
  endfunction

  // Decision after sweep number newest, over the rows written since reset
  function automatic int decide(int newest, int threshold, int hits_needed);
    int hits;
    int winner;
    winner = -1;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      hits = 0;
      for (int row = 0; row <= newest; row++)
        if (history_magnitude[row][candidate] > threshold
            && near_lag(history_lag[row][candidate], history_lag[newest][candidate]))
          hits++;
      if (history_magnitude[newest][candidate] > threshold && hits >= hits_needed
          && (winner < 0 || history_magnitude[newest][candidate] > history_magnitude[newest][winner]))
        winner = candidate;
    end
    return winner;
  endfunction

  // Sign bits of a candidate at lag L that match the window of one sweep,
  // I in every step and Q in the first steps, so that lag L is very likely
  // the candidate's best in that sweep and candidates differ in strength
  function automatic void plan_peak(int sweep, int candidate, int lag, int matched);
    int position;
    logic [7:0] part_i;
    logic [7:0] part_q;
    for (int step = 0; step < burst_steps; step++) begin
      position = (BURST_STEP + step - lag + 2048) % 2048;
      part_i = 8'(random_below(128));
      part_q = 8'(random_below(128));
      if (window_i[sweep][step] < 0)
        part_i = ~part_i;
      if (step < matched ? window_q[sweep][step] < 0 : random_below(2) != 0)
        part_q = ~part_q;
      candidate_sample[candidate * 2048 + position] = {part_q, part_i};
    end
  endfunction

  // Random samples in the rest of every word under the lags of the sweeps
  function automatic void fill_sweep_samples();
    int first;
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      for (int offset = -1; offset < 33 + BURST_STEPS; offset++) begin
        first = ((BURST_STEP - lag_starts[sweep] - 32 + offset + 4096) % 2048) / 4 * 4;
        for (int candidate = 0; candidate < candidate_count; candidate++)
          for (int k = 0; k < 4; k++)
            if (!candidate_sample.exists(candidate * 2048 + first + k))
              candidate_sample[candidate * 2048 + first + k] = random_word()[15:0];
      end
  endfunction

  // Candidate samples under every lag of every sweep, random unless planned.
  // This runs beside the sweep timeline with at most two transfers of its
  // own in flight, so that the timeline's register accesses are not held
  // back, and each sweep's words are in place before its first replay.
  logic sweep_words_loaded = 1'b0;

  task automatic load_sweep_words();
    logic         written[int];
    int           word;
    int           id;
    int           pending[$];
    logic [31:0]  value;
    logic [15:0]  address;
    ahb_outcome_t outcome;
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      for (int offset = -1; offset < 33 + BURST_STEPS; offset++) begin
        word = ((BURST_STEP - lag_starts[sweep] - 32 + offset + 4096) % 2048) / 4;
        if (written.exists(word))
          continue;
        written[word] = 1'b1;
        for (int candidate = 0; candidate < candidate_count; candidate++)
          for (int part = 0; part < 2; part++) begin
            value = {candidate_sample[candidate * 2048 + word * 4 + part * 2 + 1],
                     candidate_sample[candidate * 2048 + word * 4 + part * 2]};
            address = store_address(candidate, word, part);
            memory_model[address] = value;
            ahb.issue(ahb.transfer_request(1'b1, address, value, SIZE_WORD), id);
            pending.push_back(id);
            while (pending.size() > 1) begin
              ahb.await(pending.pop_front(), outcome);
              check(outcome.result == RESULT_OKAY, "candidate word write did not end OKAY");
            end
          end
      end
      while (pending.size() > 0) begin
        ahb.await(pending.pop_front(), outcome);
        check(outcome.result == RESULT_OKAY, "candidate word write did not end OKAY");
      end
      check(edge_count - first_normal_edge < longint'(sweep + 1) * PERIOD_CYCLES - 2048,
            $sformatf("candidate words of sweep %0d still loading when its replays begin", sweep));
    end
    sweep_words_loaded = 1'b1;
  endtask

  function automatic longint setting_cycle(int number);
    if (number < SWEEPS)
      return longint'(number) * PERIOD_CYCLES + 200;
    return longint'(SWEEPS - 1) * PERIOD_CYCLES + (BURST_STEP + BURST_STEPS) * 8 + 64;
  endfunction

  // DETECT for the next decision, written before the sweep that it judges
  // ends. The specification does not say at which cycle between the end of
  // a sweep and its decision the tracker reads the field.
  task automatic next_detect(int sweep, int hits_needed[SWEEPS], int threshold[SWEEPS]);
    if (sweep >= SWEEPS)
      return;
    register_write(DETECT_ADDRESS, 32'(hits_needed[sweep]) << 20 | 32'(threshold[sweep]));
    batch_finish();
    check(edge_count - first_normal_edge < longint'(sweep + 2) * PERIOD_CYCLES,
          $sformatf("DETECT for decision %0d written after its sweep ended", sweep));
  endtask

  task automatic test_sweeps();
    int          shift;
    int          threshold[SWEEPS];
    int          hits_needed[SWEEPS];
    int          winner[SWEEPS];
    int          ordered[$];
    int          target_candidate;
    int          target_lag;
    int          copies;
    int          switches;
    int          active_half;
    longint      decision_cycle;
    int          next_setting;
    int          planned[SWEEPS][8];
    int          peaks;
    logic [31:0] detection;

    // Stream silent except for one aligning sample and one burst per period
    stream_scripted = 1'b1;
    shift = random_below(4);
    lag_starts[0] = random_below(2048);
    lag_starts[1] = (lag_starts[0] + 128 + random_below(64)) % 2048;
    lag_starts[2] = (lag_starts[0] + 512 + random_below(256)) % 2048;
    lag_starts[3] = (lag_starts[0] + 1024 + random_below(256)) % 2048;
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      plan_burst(sweep, shift);
    scripted_sample[800 + 5] = {1'b1, 1'b0, 3'd5, 32'h0012_0034};

    register_write(STEP_ADDRESS, 32'(shift) << 8 | 32'h2);
    register_write(SWEEP_ADDRESS, 32'h1 << 16 | 32'(lag_starts[0]));
    register_write(CTRL_ADDRESS, 32'h1);
    batch_finish();
    check(edge_count - first_normal_edge < 700, "set-up ended after the aligning sample");

    // Over the four sweeps each candidate peaks once in every lane
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      for (int candidate = 0; candidate < candidate_count; candidate++) begin
        planned[sweep][candidate] = (lag_starts[sweep] + 4 * random_below(8) + (sweep + candidate) % 4)
                                    % 2048;
        plan_peak(sweep, candidate, planned[sweep][candidate], 32 + 4 * ((candidate + sweep * 3) % 8));
      end
    fill_sweep_samples();
    sweep_words_loaded = 1'b0;
    fork
      load_sweep_words();
    join_none
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      correlate(sweep, lag_starts[sweep]);
      peaks = 0;
      for (int candidate = 0; candidate < candidate_count; candidate++)
        peaks += int'(history_lag[sweep][candidate] == planned[sweep][candidate]);
      $display("sweep %0d from lag %0d: %0d of 8 candidates peak at the planned lag", sweep,
               lag_starts[sweep], peaks);
    end

    // The first two decisions need two hits with every result above its
    // threshold: the first has only one row since reset, and the lags of
    // the second lie far from those of the first, so neither may detect. The last two need one hit over a threshold that
    // the two largest results pass.
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      ordered = {};
      for (int candidate = 0; candidate < candidate_count; candidate++)
        ordered.push_back(history_magnitude[sweep][candidate]);
      ordered.rsort();
      hits_needed[sweep] = sweep < 2 ? 2 : 1;
      threshold[sweep] = sweep < 2 ? (ordered[7] > 0 ? ordered[7] - 1 : 0) : ordered[2];
      winner[sweep] = decide(sweep, threshold[sweep], hits_needed[sweep]);
      $display("decision %0d: %0d hits over %0d, candidate %0d detected", sweep, hits_needed[sweep],
               threshold[sweep], winner[sweep]);
    end
    check(winner[0] < 0 && winner[1] < 0, "sweep plan lets a candidate qualify with one hit");
    register_write(DETECT_ADDRESS, 32'(hits_needed[0]) << 20 | 32'(threshold[0]));
    batch_finish();

    // Each decision lands at step 512 of the period after its sweep, and a
    // copy that it starts switches at the next period. Between them, each
    // sweep's LAG_START is written in the period before it, and the engine
    // stops after the last burst, before the first switch.
    target_candidate = -1;
    target_lag = 0;
    copies = 0;
    switches = 0;
    active_half = 0;
    next_setting = 1;
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      decision_cycle = longint'(sweep + 2) * PERIOD_CYCLES + DECISION_STEP * 8;
      while (next_setting <= SWEEPS && setting_cycle(next_setting) < decision_cycle - 600) begin
        wait_time_index(setting_cycle(next_setting));
        if (next_setting < SWEEPS)
          register_write(SWEEP_ADDRESS, 32'h1 << 16 | 32'(lag_starts[next_setting]));
        else
          register_write(CTRL_ADDRESS, 32'h0);
        batch_finish();
        next_setting++;
      end
      wait_time_index(decision_cycle - 600);
      batch_add(1'b0, DETECTION_ADDRESS, 32'(sweep), 32'h3F, RESULT_OKAY);
      batch_finish();
      wait_time_index(decision_cycle + 600);
      for (int candidate = 0; candidate < candidate_count; candidate++)
        batch_add(1'b0, history_address(8 * sweep + candidate),
                  32'(history_lag[sweep][candidate]) << 20 | 32'(history_magnitude[sweep][candidate]),
                  '1, RESULT_OKAY);
      if (winner[sweep] < 0) begin
        batch_add(1'b0, DETECTION_ADDRESS, 32'(sweep + 1), 32'h8000_003F, RESULT_OKAY);
      end else begin
        detection = 32'h8000_0000 | 32'(winner[sweep]) << 28
                    | 32'(history_lag[sweep][winner[sweep]]) << 16 | 32'(sweep + 1);
        batch_add(1'b0, DETECTION_ADDRESS, detection, '1, RESULT_OKAY);
      end
      if (winner[sweep] >= 0 && (winner[sweep] != target_candidate
                                 || !near_lag(history_lag[sweep][winner[sweep]], target_lag))) begin
        target_candidate = winner[sweep];
        target_lag = history_lag[sweep][winner[sweep]];
        copies++;
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches) << 16 | 32'(copies), '1, RESULT_OKAY);
        batch_add(1'b0, TARGET_ADDRESS,
                  32'h8000_0000 | 32'(target_candidate) << 28 | 32'(target_lag) << 16, '1,
                  RESULT_OKAY);
        batch_finish();
        next_detect(sweep + 1, hits_needed, threshold);
        wait_time_index(decision_cycle + 2000);
        verify_half(1 - active_half, target_candidate, target_lag);
        wait_time_index(longint'(sweep + 3) * PERIOD_CYCLES + 300);
        active_half = 1 - active_half;
        switches++;
        batch_add(1'b0, STATUS_ADDRESS,
                  status_value(active_half, target_candidate, target_lag, 1'b0, 1'b0), '1,
                  RESULT_OKAY);
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches) << 16 | 32'(copies), '1, RESULT_OKAY);
        batch_finish();
      end else begin
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches) << 16 | 32'(copies), '1, RESULT_OKAY);
        batch_add(1'b0, TARGET_ADDRESS, target_candidate < 0 ? 32'h0
                  : 32'h8000_0000 | 32'(target_candidate) << 28 | 32'(target_lag) << 16, '1,
                  RESULT_OKAY);
        batch_finish();
        next_detect(sweep + 1, hits_needed, threshold);
      end
    end
    check(sweep_words_loaded, "candidate words not all loaded");
    stream_scripted = 1'b0;
  endtask

  task automatic test_handoff();
    int     candidate[4];
    int     lag[4];
    longint force_cycle;
    int     words[$];
    logic   loaded[int];
    int     spare;
    int     entry;
    // The copies take the first and the last slice, where a select fault
    // between slices shows most
    candidate[0] = 7;
    candidate[2] = 0;
    candidate[1] = 1 + random_below(6);
    candidate[3] = candidate[1] == 6 ? 1 : candidate[1] + 1;
    lag[0] = 2047 - random_below(4);
    for (int k = 1; k < 4; k++)
      lag[k] = random_below(2048);
    // Every candidate holds data at the same words, so that a copy that
    // reads the wrong slice shows
    words = '{0, 1, 510, 511};
    while (words.size() < 24)
      words.push_back(random_below(512));
    for (int k = 0; k < 8; k++)
      load_candidate_words(k, words);

    // A force early in period 0 copies at once; the switch waits for n = 0
    wait_time_index(800);
    force_cycle = edge_count - first_normal_edge;
    check(force_cycle < 12000, $sformatf("loading ran until cycle %0d, too late for period 0", force_cycle));
    force_handoff(candidate[0], lag[0]);
    batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_COPY_BUSY, 32'h33, RESULT_OKAY);
    batch_finish();

    // Store accesses to both macros of every slice during the copy still
    // find a free slot within eight cycles
    foreach (words[k])
      loaded[words[k]] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      memory_verify(store_address(k, words[0], random_below(2)));
      memory_verify(store_address(k, words[1], random_below(2)));
    end
    batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_COPY_BUSY, 32'h33, RESULT_OKAY);
    batch_finish();
    for (int k = 0; k < 8; k++)
      for (int odd = 0; odd < 2; odd++) begin
        do
          spare = 2 * random_below(256) + odd;
        while (loaded.exists(spare));
        if (k != candidate[0])
          write_candidate_part(k, spare, random_below(2), random_word());
      end
    batch_finish();
    wait_time_index(force_cycle + 1500);
    batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_SWITCH_PENDING, 32'h3F, RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0000_0001, '1, RESULT_OKAY);
    batch_add(1'b0, TARGET_ADDRESS, 32'h8000_0000 | 32'(candidate[0]) << 28 | 32'(lag[0]) << 16, '1,
              RESULT_OKAY);
    batch_finish();

    // Two forces while the switch is pending: the newer one is held
    force_handoff(candidate[1], lag[1]);
    batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_SWITCH_PENDING | 32'h1 << STATUS_REQUEST_HELD, 32'h3F,
              RESULT_OKAY);
    batch_finish();
    force_handoff(candidate[2], lag[2]);
    batch_add(1'b0, TARGET_ADDRESS, 32'h8000_0000 | 32'(candidate[2]) << 28 | 32'(lag[2]) << 16, '1,
              RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0000_0001, '1, RESULT_OKAY);
    batch_finish();

    // Switch at cycle 16384, then the held request copies into half 0
    wait_time_index(16384 + 1000);
    batch_add(1'b0, STATUS_ADDRESS, status_value(1, candidate[0], lag[0], 1'b0, 1'b1), '1, RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0001_0002, '1, RESULT_OKAY);
    batch_finish();
    verify_half(1, candidate[0], lag[0]);

    // Second switch at cycle 32768
    wait_time_index(32768 + 1000);
    batch_add(1'b0, STATUS_ADDRESS, status_value(0, candidate[2], lag[2], 1'b0, 1'b0), '1, RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0002_0002, '1, RESULT_OKAY);
    batch_add(1'b0, WEIGHT_I_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_add(1'b0, WEIGHT_Q_ADDRESS, 32'h0, '1, RESULT_OKAY);
    batch_finish();
    verify_half(0, candidate[2], lag[2]);
    verify_half(1, candidate[0], lag[0]);

    // A core reset in mid-copy, then a new force rewrites half 1 in full
    force_handoff(candidate[3], lag[3]);
    wait_clk(200);
    core_reset(CORE_RESET_CYCLES);
    registers_reset_model();
    wait_core_ready();
    check_reset_state();
    force_handoff(candidate[1], lag[1]);
    wait_time_index(16384 + 1000);
    batch_add(1'b0, STATUS_ADDRESS, status_value(1, candidate[1], lag[1], 1'b0, 1'b0), '1, RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'h0001_0001, '1, RESULT_OKAY);
    batch_finish();
    verify_half(1, candidate[1], lag[1]);

    // Running on the reference, weights move and read back sign-extended.
    // Only some words are loaded, so the engine starts 40 steps before the
    // entries copied from words 0 and 1, which are loaded.
    entry = (lag[1] - (taps - 1) / 2 + 2048 - 40) % 2048;
    while ((edge_count - first_normal_edge) / 8 % 2048 != entry)
      @(negedge clk);
    passthrough_check = 1'b0;
    register_write(CTRL_ADDRESS, 32'h1);
    batch_finish();
    wait_clk(1000);
    batch_add(1'b0, STATUS_ADDRESS, status_value(1, candidate[1], lag[1], 1'b0, 1'b0)
              | 32'h1 << STATUS_RUNNING, '1, RESULT_OKAY);
    batch_finish();
    check_weights(1'b1);

    // A disable holds the ring at zero and passes samples through
    register_write(CTRL_ADDRESS, 32'h0);
    batch_finish();
    wait_clk(16);
    passthrough_check = 1'b1;
    check_weights(1'b0);
  endtask

  task automatic check_weights(logic running);
    logic [31:0] weight;
    logic        moved;
    moved = 1'b0;
    for (int antenna = 0; antenna < 8; antenna += 3)
      for (int tap = 0; tap < 8; tap++) begin
        register_write(WEIGHT_SELECT_ADDRESS, 32'(tap * 16 + antenna));
        batch_finish();
        for (int part = 0; part < 2; part++) begin
          read_okay(part == 0 ? WEIGHT_I_ADDRESS : WEIGHT_Q_ADDRESS, weight);
          if (tap >= taps || !running)
            check(weight == 32'h0, $sformatf("weight %0d/%0d part %0d reads %08h, expected 0",
                                             antenna, tap, part, weight));
          else
            check(weight[31:25] == {7{weight[25]}},
                  $sformatf("weight %0d/%0d part %0d reads %08h, not sign-extended from 26 bits",
                            antenna, tap, part, weight));
          moved |= weight != 32'h0;
        end
      end
    if (running)
      check(moved, "no weight moved while the engine ran on a reference");
  endtask

  task automatic run_directed(string name);
    start_directed();
    case (name)
      "ahb": test_ahb();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "handoff": begin
        test_sweeps();
        core_reset(CORE_RESET_CYCLES);
        registers_reset_model();
        wait_core_ready();
        check_reset_state();
        test_handoff();
      end
      default: fail($sformatf("unknown run %s", name));
    endcase
    wait_clk(8);
  endtask
