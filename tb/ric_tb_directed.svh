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
  // Replays of the last planned burst, delayed by one and then two samples
  localparam int MOVE_SWEEPS = 6;
  localparam int ALL_SWEEPS = SWEEPS + MOVE_SWEEPS;

  // Loop bounds kept in variables, so that Verilator does not unroll the
  // correlation into the generated code
  int burst_steps = BURST_STEPS;
  int candidate_count = 8;
  int lag_count = 32;

  int lag_starts[ALL_SWEEPS];
  int window_i[ALL_SWEEPS][BURST_STEPS];
  int window_q[ALL_SWEEPS][BURST_STEPS];
  int history_magnitude[ALL_SWEEPS][8];
  int history_lag[ALL_SWEEPS][8];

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

  // Rows since reset above the threshold and near the newest lag
  function automatic int count_hits(int newest, int candidate, int threshold);
    int hits;
    hits = 0;
    for (int row = 0; row <= newest; row++)
      if (history_magnitude[row][candidate] > threshold
          && near_lag(history_lag[row][candidate], history_lag[newest][candidate]))
        hits++;
    return hits;
  endfunction

  // Decision after sweep number newest, over the rows written since reset
  function automatic int decide(int newest, int threshold, int hits_needed);
    int hits;
    int winner;
    winner = -1;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      hits = count_hits(newest, candidate, threshold);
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

  // Delay of a replayed burst against the last planned one, in samples
  function automatic int move_delay(int sweep);
    return sweep < SWEEPS ? 0 : sweep < SWEEPS + MOVE_SWEEPS / 2 ? 1 : 2;
  endfunction

  function automatic longint setting_cycle(int number);
    if (number < ALL_SWEEPS)
      return longint'(number) * PERIOD_CYCLES + 200;
    return longint'(ALL_SWEEPS - 1) * PERIOD_CYCLES
           + (BURST_STEP + move_delay(ALL_SWEEPS - 1) + BURST_STEPS) * 8 + 64;
  endfunction

  // The replayed bursts after the first switch are cancelled, so their
  // outputs are not compared
  task automatic skip_cancelled_bursts(int first_period);
    longint start;
    for (int sweep = SWEEPS; sweep < ALL_SWEEPS; sweep++)
      if (sweep >= first_period) begin
        start = longint'(sweep) * PERIOD_CYCLES + (BURST_STEP + move_delay(sweep)) * 8;
        wait_time_index(start - 8);
        passthrough_check = 1'b0;
        wait_time_index(start + BURST_STEPS * 8 + 16);
        passthrough_check = 1'b1;
      end
  endtask

  // DETECT for the next decision, written before the sweep that it judges
  // ends. A write after the sweep may apply to that decision or only to the
  // next, and test_detect_writes aims two writes there.
  task automatic next_detect(int sweep, int hits_needed[ALL_SWEEPS], int threshold[ALL_SWEEPS],
                             int move_hits[ALL_SWEEPS]);
    if (sweep >= ALL_SWEEPS)
      return;
    register_write(DETECT_ADDRESS, 32'(move_hits[sweep]) << 26 | 32'(hits_needed[sweep]) << 20
                   | 32'(threshold[sweep]));
    batch_finish();
    check(edge_count - first_normal_edge < longint'(sweep + 2) * PERIOD_CYCLES,
          $sformatf("DETECT for decision %0d written after its sweep ended", sweep));
  endtask

  task automatic test_sweeps();
    int          shift;
    int          threshold[ALL_SWEEPS];
    int          hits_needed[ALL_SWEEPS];
    int          move_hits[ALL_SWEEPS];
    int          winner[ALL_SWEEPS];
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
    int          first_switch;
    int          move_count;
    logic        move_up;
    logic        step_up;
    logic        moved;
    logic        running;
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
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      move_hits[sweep] = 0;

    // The move rule. The last burst comes back one sample later for three
    // sweeps and two samples later for three more, so each replay gives the
    // last planned sweep's results with every lag moved by that delay, and
    // the same candidate is detected one sample from the target. MOVE_HITS is
    // 4 for two decisions and then lowered to 1, and later 0 for two
    // decisions and then set to 2, so each third decision must request.
    for (int sweep = SWEEPS; sweep < ALL_SWEEPS; sweep++) begin
      for (int step = 0; step < burst_steps; step++)
        for (int antenna = 0; antenna < candidate_count; antenna++)
          scripted_sample[longint'(sweep) * PERIOD_CYCLES + (BURST_STEP + move_delay(sweep) + step) * 8
                          + antenna]
            = scripted_sample[longint'(SWEEPS - 1) * PERIOD_CYCLES + (BURST_STEP + step) * 8 + antenna];
      lag_starts[sweep] = (lag_starts[SWEEPS - 1] + move_delay(sweep)) % 2048;
      for (int candidate = 0; candidate < candidate_count; candidate++) begin
        history_magnitude[sweep][candidate] = history_magnitude[SWEEPS - 1][candidate];
        history_lag[sweep][candidate] = (history_lag[SWEEPS - 1][candidate] + move_delay(sweep)) % 2048;
      end
      hits_needed[sweep] = 1;
      threshold[sweep] = threshold[SWEEPS - 1];
      winner[sweep] = decide(sweep, threshold[sweep], hits_needed[sweep]);
    end
    move_hits[SWEEPS] = 4;
    move_hits[SWEEPS + 1] = 4;
    move_hits[SWEEPS + 2] = 1;
    move_hits[SWEEPS + 3] = 0;
    move_hits[SWEEPS + 4] = 0;
    move_hits[SWEEPS + 5] = 2;
    check(winner[SWEEPS - 1] >= 0, "the last planned sweep detects no candidate");
    first_switch = ALL_SWEEPS;
    for (int sweep = ALL_SWEEPS - 1; sweep >= 0; sweep--)
      if (winner[sweep] >= 0)
        first_switch = sweep + 3;
    fork
      skip_cancelled_bursts(first_switch);
    join_none
    register_write(DETECT_ADDRESS, 32'(hits_needed[0]) << 20 | 32'(threshold[0]));
    batch_finish();

    // Each decision lands at step 512 of the period after its sweep, and a
    // copy that it starts switches at the next period. Between them, each
    // new LAG_START is written in the period before its sweep, and the
    // engine stops after the last burst.
    target_candidate = -1;
    target_lag = 0;
    copies = 0;
    switches = 0;
    active_half = 0;
    move_count = 0;
    move_up = 1'b0;
    running = 1'b1;
    next_setting = 1;
    for (int sweep = 0; sweep < ALL_SWEEPS; sweep++) begin
      decision_cycle = longint'(sweep + 2) * PERIOD_CYCLES + DECISION_STEP * 8;
      while (next_setting <= ALL_SWEEPS && setting_cycle(next_setting) < decision_cycle - 600) begin
        wait_time_index(setting_cycle(next_setting));
        if (next_setting == ALL_SWEEPS) begin
          register_write(CTRL_ADDRESS, 32'h0);
          running = 1'b0;
        end else if (lag_starts[next_setting] != lag_starts[next_setting - 1]) begin
          register_write(SWEEP_ADDRESS, 32'h1 << 16 | 32'(lag_starts[next_setting]));
        end
        batch_finish();
        check(edge_count - first_normal_edge < longint'(next_setting + 1) * PERIOD_CYCLES,
              $sformatf("setting for sweep %0d written after the sweep began", next_setting));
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

      // Consecutive detections one sample to the same side of the target
      moved = 1'b0;
      if (winner[sweep] < 0 || winner[sweep] != target_candidate
          || history_lag[sweep][winner[sweep]] == target_lag
          || !near_lag(history_lag[sweep][winner[sweep]], target_lag)) begin
        move_count = 0;
      end else begin
        step_up = history_lag[sweep][winner[sweep]] == (target_lag + 1) % 2048;
        move_count = move_count > 0 && step_up == move_up ? move_count + 1 : 1;
        move_up = step_up;
        moved = move_hits[sweep] != 0 && move_count >= move_hits[sweep];
        $display("decision %0d: move %0d to the same side, MOVE_HITS %0d", sweep, move_count,
                 move_hits[sweep]);
      end

      if (winner[sweep] >= 0 && (winner[sweep] != target_candidate || moved
                                 || !near_lag(history_lag[sweep][winner[sweep]], target_lag))) begin
        move_count = 0;
        target_candidate = winner[sweep];
        target_lag = history_lag[sweep][winner[sweep]];
        copies++;
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches) << 16 | 32'(copies), '1, RESULT_OKAY);
        batch_add(1'b0, TARGET_ADDRESS,
                  32'h8000_0000 | 32'(target_candidate) << 28 | 32'(target_lag) << 16, '1,
                  RESULT_OKAY);
        batch_finish();
        next_detect(sweep + 1, hits_needed, threshold, move_hits);
        wait_time_index(decision_cycle + 2000);
        verify_half(1 - active_half, target_candidate, target_lag);
        wait_time_index(longint'(sweep + 3) * PERIOD_CYCLES + 300);
        active_half = 1 - active_half;
        switches++;
        batch_add(1'b0, STATUS_ADDRESS,
                  status_value(active_half, target_candidate, target_lag, 1'b0, 1'b0)
                  | 32'(running) << STATUS_RUNNING, '1, RESULT_OKAY);
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches) << 16 | 32'(copies), '1, RESULT_OKAY);
        batch_finish();
      end else begin
        batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches) << 16 | 32'(copies), '1, RESULT_OKAY);
        batch_add(1'b0, TARGET_ADDRESS, target_candidate < 0 ? 32'h0
                  : 32'h8000_0000 | 32'(target_candidate) << 28 | 32'(target_lag) << 16, '1,
                  RESULT_OKAY);
        batch_finish();
        next_detect(sweep + 1, hits_needed, threshold, move_hits);
      end
    end
    check(sweep_words_loaded, "candidate words not all loaded");
    stream_scripted = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // DETECT written between the end of a sweep and its decision
  // ---------------------------------------------------------------------

  // Such a write applies to that sweep's decision or only to the next, so a
  // decision must use all of the old fields or all of the new ones. One
  // write is accepted as the tracker begins to read the history, another in
  // step 271, after the reads and before the decision in step 512.
  localparam int EARLY_WRITE_PERIOD = 3;
  localparam int EARLY_WRITE_CYCLE = 66;
  localparam int LATE_WRITE_STEP = 271;
  localparam int WRITE_BURSTS = 4;
  localparam int WRITE_ALIGN_CYCLE = 1605;
  localparam int STRONG_CANDIDATE = 7;
  localparam int WEAK_CANDIDATE = 0;
  localparam int WEAK_DELAY = 5;
  localparam int WEAK_SWEEP = 4;
  localparam int WEAK_STEPS = 32;
  localparam int WEAK_HITS = 3;
  localparam int DETECT_WRITE_PERIODS = 8;
  localparam int THRESHOLD_LIMIT = 20'hF_FFFF;
  // Keeps a timed accept away from both clk edges of its cycle
  localparam real EDGE_MARGIN_NS = 0.15;

  real     clk_spacing_ns;
  real     hclk_spacing_ns;
  realtime hclk_reference_time;
  longint  hclk_reference_number;

  function automatic logic [31:0] detect_value(int threshold, int hits, int moves);
    return 32'(moves) << 26 | 32'(hits) << 20 | 32'(threshold);
  endfunction

  function automatic logic [31:0] detection_value(int winner, int sweep);
    if (winner < 0)
      return 32'(sweep + 1);
    return 32'h8000_0000 | 32'(winner) << 28 | 32'(history_lag[sweep][winner]) << 16 | 32'(sweep + 1);
  endfunction

  function automatic logic [31:0] target_value(int candidate, int lag);
    return 32'h8000_0000 | 32'(candidate) << 28 | 32'(lag) << 16;
  endfunction

  function automatic string fields_used(logic [31:0] detection, logic [31:0] old_detection,
                                        logic [31:0] new_detection);
    if (detection == old_detection)
      return "the old fields";
    if (detection == new_detection)
      return "the new fields";
    return "neither";
  endfunction

  // Edge spacings as simulated, and one rising hclk edge to count from
  task automatic measure_clock_spacings();
    realtime start;
    @(negedge clk);
    start = $realtime;
    @(negedge clk);
    clk_spacing_ns = $realtime - start;
    @(negedge hclk);
    start = $realtime;
    @(negedge hclk);
    hclk_spacing_ns = $realtime - start;
    hclk_reference_time = $realtime - hclk_spacing_ns / 2.0;
    hclk_reference_number = ahb.hclk_count;
  endtask

  function automatic void nearest_hclk_edge(realtime point, output longint number,
                                            output realtime edge_time);
    number = hclk_reference_number
             + longint'($rtoi($floor((point - hclk_reference_time) / hclk_spacing_ns + 0.5)));
    edge_time = hclk_reference_time + real'(number - hclk_reference_number) * hclk_spacing_ns;
  endfunction

  // Core reset placed so that a rising hclk edge falls near the middle of
  // cycle 66 of period 3. No transfer can be timed closer than an hclk
  // period, so the core's time base is moved instead. A first reset
  // measures the edges from the call to the first normal edge, and the
  // second starts at the clk edge, of the next eight, that centres the
  // hclk edge best.
  task automatic placed_core_reset();
    longint  call_edge;
    longint  delay;
    longint  number;
    realtime cycle_time;
    realtime edge_time;
    real     offset;
    real     best_distance;
    int      best_shift;
    @(negedge clk);
    call_edge = edge_count;
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    delay = first_normal_edge - call_edge;
    measure_clock_spacings();

    @(negedge clk);
    best_shift = 0;
    best_distance = clk_spacing_ns;
    for (int shift = 0; shift < 8; shift++) begin
      cycle_time = $realtime - clk_spacing_ns / 2.0
                   + real'(shift + delay + longint'(EARLY_WRITE_PERIOD) * PERIOD_CYCLES + EARLY_WRITE_CYCLE)
                     * clk_spacing_ns;
      nearest_hclk_edge(cycle_time + clk_spacing_ns / 2.0, number, edge_time);
      offset = edge_time - cycle_time - clk_spacing_ns / 2.0;
      if ((offset < 0.0 ? -offset : offset) < best_distance) begin
        best_distance = offset < 0.0 ? -offset : offset;
        best_shift = shift;
      end
    end
    check(best_distance < clk_spacing_ns / 2.0 - EDGE_MARGIN_NS,
          "no reset start puts an hclk edge inside the cycle of the early DETECT write");
    repeat (best_shift)
      @(negedge clk);
    call_edge = edge_count;
    core_reset(CORE_RESET_CYCLES);
    registers_reset_model();
    wait_core_ready();
    check(first_normal_edge == call_edge + delay,
          $sformatf("first normal edge %0d after the placed reset, expected %0d", first_normal_edge,
                    call_edge + delay));
  endtask

  // DETECT accepted at the hclk edge nearest to the middle of the given core
  // cycle. The bus must be idle when this is called.
  task automatic timed_detect_write(longint cycle, logic [31:0] value, output real accepted_cycle);
    longint       number;
    realtime      edge_time;
    int           id;
    ahb_request_t request;
    ahb_outcome_t outcome;
    wait_time_index(cycle - 200);
    nearest_hclk_edge(first_normal_time + (real'(cycle) + 0.5) * clk_spacing_ns, number, edge_time);
    request = ahb.transfer_request(1'b1, DETECT_ADDRESS, value, SIZE_WORD);
    request.start_cycle = number - 1;
    ahb.issue(request, id);
    ahb.await(id, outcome);
    register_model[DETECT_ADDRESS] = value & DETECT_MASK;
    accepted_cycle = (outcome.accept_time - hclk_spacing_ns / 2.0 - first_normal_time) / clk_spacing_ns;
    check(outcome.result == RESULT_OKAY && outcome.accept_cycle == number,
          $sformatf("DETECT write accepted at hclk %0d %s, planned at hclk %0d", outcome.accept_cycle,
                    result_name(outcome.result), number));
  endtask

  task automatic test_detect_writes();
    int          lag_start;
    int          strong_lag;
    int          weak_lag;
    int          forced_lag;
    int          level;
    int          largest_other;
    int          result_magnitude[8];
    int          result_lag[8];
    int          late_period;
    int          late_sweep;
    int          weak_threshold;
    int          copies;
    int          old_winner;
    int          new_winner;
    logic        written[int];
    logic        old_used;
    logic [31:0] entry;
    logic [31:0] detection;
    logic [31:0] target;
    logic [31:0] handoffs;
    logic [31:0] status;
    logic [31:0] old_detection;
    logic [31:0] new_detection;
    real         accepted_cycle;

    watchdog_ns += real'(DETECT_WRITE_PERIODS) * PERIOD_CYCLES * period_ns * 1.5;

    // One burst, the same in periods 0 to 3, under the lags of the first
    // sweep above, so every candidate sample it needs is already loaded
    scripted_sample.delete();
    lag_start = lag_starts[0];
    plan_burst(0, int'(STEP_RESET[11:8]));
    for (int period = 1; period < WRITE_BURSTS; period++) begin
      window_i[period] = window_i[0];
      window_q[period] = window_q[0];
      for (int line = BURST_STEP * 8; line < (BURST_STEP + BURST_STEPS) * 8; line++)
        scripted_sample[longint'(period) * PERIOD_CYCLES + line] = scripted_sample[line];
    end
    scripted_sample[WRITE_ALIGN_CYCLE] = {1'b1, 1'b0, 3'(WRITE_ALIGN_CYCLE % 8), 32'h0034_0012};

    // First half of the same burst in period 4, the rest of the window zero
    for (int step = 0; step < burst_steps; step++) begin
      window_i[WEAK_SWEEP][step] = step < WEAK_STEPS ? window_i[0][step] : 0;
      window_q[WEAK_SWEEP][step] = step < WEAK_STEPS ? window_q[0][step] : 0;
    end
    for (int line = BURST_STEP * 8; line < (BURST_STEP + WEAK_STEPS) * 8; line++)
      scripted_sample[longint'(WEAK_SWEEP) * PERIOD_CYCLES + line] = scripted_sample[line];

    // A strong aggressor on candidate 7 and a weaker one five lags later on
    // candidate 0, matched in half of the Q signs
    strong_lag = (lag_start + random_below(32 - WEAK_DELAY)) % 2048;
    weak_lag = (strong_lag + WEAK_DELAY) % 2048;
    forced_lag = (strong_lag + 2047) % 2048;
    plan_peak(0, STRONG_CANDIDATE, strong_lag, BURST_STEPS);
    plan_peak(0, WEAK_CANDIDATE, weak_lag, BURST_STEPS / 2);
    for (int step = 0; step < burst_steps; step++) begin
      written[((BURST_STEP + step - strong_lag + 2048) % 2048) / 4 + 512 * STRONG_CANDIDATE] = 1'b1;
      written[((BURST_STEP + step - weak_lag + 2048) % 2048) / 4 + 512 * WEAK_CANDIDATE] = 1'b1;
    end
    foreach (written[key])
      for (int part = 0; part < 2; part++) begin
        for (int k = 0; k < 2; k++)
          check(candidate_sample.exists((key / 512) * 2048 + (key % 512) * 4 + part * 2 + k),
                $sformatf("sample %0d of candidate %0d was not loaded", (key % 512) * 4 + part * 2 + k,
                          key / 512));
        write_candidate_part(key / 512, key % 512, part,
                             {candidate_sample[(key / 512) * 2048 + (key % 512) * 4 + part * 2 + 1],
                              candidate_sample[(key / 512) * 2048 + (key % 512) * 4 + part * 2]});
      end
    batch_finish();

    // Results of every sweep, and a level H between candidate 0 and the
    // candidates without an aggressor
    correlate(0, lag_start);
    largest_other = 0;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      result_magnitude[candidate] = history_magnitude[0][candidate];
      result_lag[candidate] = history_lag[0][candidate];
      if (candidate != STRONG_CANDIDATE && candidate != WEAK_CANDIDATE
          && result_magnitude[candidate] > largest_other)
        largest_other = result_magnitude[candidate];
    end
    level = (result_magnitude[WEAK_CANDIDATE] + largest_other) / 2;
    $display("detect writes: candidate 7 %0d at lag %0d, candidate 0 %0d at lag %0d, others at most %0d",
             result_magnitude[STRONG_CANDIDATE], result_lag[STRONG_CANDIDATE],
             result_magnitude[WEAK_CANDIDATE], result_lag[WEAK_CANDIDATE], largest_other);
    check(result_lag[STRONG_CANDIDATE] == strong_lag && result_lag[WEAK_CANDIDATE] == weak_lag
          && result_magnitude[STRONG_CANDIDATE] > result_magnitude[WEAK_CANDIDATE]
          && level > largest_other && level < result_magnitude[WEAK_CANDIDATE],
          "detect write plan does not separate the two aggressors from the other candidates");

    // Row 0 as written over AHB after the first decision, then three more
    // sweeps with the same results
    for (int sweep = 1; sweep < WRITE_BURSTS; sweep++)
      for (int candidate = 0; candidate < candidate_count; candidate++) begin
        history_magnitude[sweep][candidate] = result_magnitude[candidate];
        history_lag[sweep][candidate] = result_lag[candidate];
      end
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      if (candidate == STRONG_CANDIDATE || candidate == WEAK_CANDIDATE) begin
        history_magnitude[0][candidate] = level;
      end else begin
        history_magnitude[0][candidate] = 0;
        history_lag[0][candidate] = 0;
      end
    end

    // With the old threshold H / 2 both aggressors have two hits and 7 is
    // detected; with H the row 0 entries do not count and nothing is
    old_winner = decide(1, level / 2, 2);
    new_winner = decide(1, level, 2);
    check(old_winner == STRONG_CANDIDATE && new_winner < 0,
          $sformatf("detect write plan gives candidate %0d with H / 2 and %0d with H", old_winner,
                    new_winner));

    // Sweep 4 finds every peak at or below a threshold W that the full
    // sweeps pass, so candidate 7 has its hits from the history alone
    correlate(WEAK_SWEEP, lag_start);
    weak_threshold = 0;
    for (int candidate = 0; candidate < candidate_count; candidate++)
      if (history_magnitude[WEAK_SWEEP][candidate] > weak_threshold)
        weak_threshold = history_magnitude[WEAK_SWEEP][candidate];
    $display("detect writes: sweep %0d finds candidate 7 %0d at lag %0d, threshold %0d", WEAK_SWEEP,
             history_magnitude[WEAK_SWEEP][STRONG_CANDIDATE], history_lag[WEAK_SWEEP][STRONG_CANDIDATE],
             weak_threshold);
    check(history_lag[WEAK_SWEEP][STRONG_CANDIDATE] == strong_lag
          && weak_threshold < result_magnitude[STRONG_CANDIDATE]
          && count_hits(WEAK_SWEEP, STRONG_CANDIDATE, weak_threshold) >= WEAK_HITS
          && decide(WEAK_SWEEP, weak_threshold, WEAK_HITS) < 0,
          "weak sweep plan does not give candidate 7 its hits below the threshold");

    // Set-up after a reset that times the first write
    placed_core_reset();
    check_reset_state();
    stream_scripted = 1'b1;
    register_write(SWEEP_ADDRESS, 32'h1 << 16 | 32'(lag_start));
    register_write(DETECT_ADDRESS, detect_value(level / 2, 2, 0));
    register_write(CTRL_ADDRESS, 32'h1);
    batch_finish();
    check(core_cycle() < WRITE_ALIGN_CYCLE - 100, "detect write set-up ended after the aligning sample");

    // The reference switched in by then cancels the weak burst, so its
    // outputs are not compared
    fork
      begin
        wait_time_index(longint'(WEAK_SWEEP) * PERIOD_CYCLES + BURST_STEP * 8 - 8);
        passthrough_check = 1'b0;
        wait_time_index(longint'(WEAK_SWEEP) * PERIOD_CYCLES + (BURST_STEP + WEAK_STEPS) * 8 + 16);
        passthrough_check = 1'b1;
      end
    join_none

    // The first decision has one row and needs two hits
    wait_time_index(2 * PERIOD_CYCLES + DECISION_STEP * 8 + 600);
    batch_add(1'b0, DETECTION_ADDRESS, 32'h1, '1, RESULT_OKAY);
    for (int candidate = 0; candidate < candidate_count; candidate++)
      batch_add(1'b0, history_address(candidate),
                32'(result_lag[candidate]) << 20 | 32'(result_magnitude[candidate]), '1, RESULT_OKAY);
    batch_finish();

    // Row 0 rewritten: both aggressors at H where the second sweep finds
    // them, every other entry 0
    for (int candidate = 0; candidate < candidate_count; candidate++)
      batch_add(1'b1, history_address(candidate),
                32'(history_lag[0][candidate]) << 20 | 32'(history_magnitude[0][candidate]), '1,
                RESULT_OKAY);
    for (int candidate = 0; candidate < candidate_count; candidate++)
      batch_add(1'b0, history_address(candidate),
                32'(history_lag[0][candidate]) << 20 | 32'(history_magnitude[0][candidate]), '1,
                RESULT_OKAY);
    batch_finish();

    // Threshold H accepted as the tracker begins to read the history
    timed_detect_write(longint'(EARLY_WRITE_PERIOD) * PERIOD_CYCLES + EARLY_WRITE_CYCLE,
                       detect_value(level, 2, 0), accepted_cycle);
    $display("detect writes: threshold %0d accepted at cycle %0.2f of period %0d", level,
             accepted_cycle - EARLY_WRITE_PERIOD * PERIOD_CYCLES, EARLY_WRITE_PERIOD);
    check($rtoi($floor(accepted_cycle)) == EARLY_WRITE_PERIOD * PERIOD_CYCLES + EARLY_WRITE_CYCLE,
          $sformatf("DETECT accepted at cycle %0.2f, planned in cycle %0d", accepted_cycle,
                    EARLY_WRITE_PERIOD * PERIOD_CYCLES + EARLY_WRITE_CYCLE));

    // Candidate 0 must never win: 7 with the old fields, nothing with the new
    wait_time_index(3 * PERIOD_CYCLES + DECISION_STEP * 8 + 600);
    read_okay(DETECTION_ADDRESS, detection);
    read_okay(TARGET_ADDRESS, target);
    read_okay(HANDOFFS_ADDRESS, handoffs);
    old_detection = detection_value(old_winner, 1);
    new_detection = detection_value(new_winner, 1);
    old_used = detection == old_detection;
    check(old_used || detection == new_detection,
          $sformatf("DETECTION reads %08h after a DETECT write in the history read, expected %08h with the old fields or %08h with the new",
                    detection, old_detection, new_detection));
    check(target == (old_used ? target_value(STRONG_CANDIDATE, strong_lag) : 32'h0),
          $sformatf("TARGET reads %08h with DETECTION %08h", target, detection));
    check(handoffs == (old_used ? 32'h1 : 32'h0),
          $sformatf("HANDOFFS reads %08h with DETECTION %08h", handoffs, detection));
    $display("detect writes: decision 1 reads %s", fields_used(detection, old_detection, new_detection));
    for (int candidate = 0; candidate < candidate_count; candidate++)
      batch_add(1'b0, history_address(8 + candidate),
                32'(result_lag[candidate]) << 20 | 32'(result_magnitude[candidate]), '1, RESULT_OKAY);
    batch_finish();

    // Old fields for the late write, and the target forced one sample below
    // the strong lag. Behind a copy that the decision started, the force is
    // held until the next switch and switches in one period later.
    copies = int'(handoffs[15:0]);
    late_period = copies > 0 ? 5 : 4;
    register_write(DETECT_ADDRESS, detect_value(level / 2, 2, 0));
    batch_finish();
    force_handoff(STRONG_CANDIDATE, forced_lag);
    copies++;
    batch_add(1'b0, TARGET_ADDRESS, target_value(STRONG_CANDIDATE, forced_lag), '1,
              RESULT_OKAY);
    batch_finish();
    check(core_cycle() < 4 * PERIOD_CYCLES - 2048, "force of the detect writes ended too late");

    // A decision one sample above the target with MOVE_HITS 0 requests nothing
    for (int sweep = 2; sweep < late_period - 2; sweep++) begin
      wait_time_index(longint'(sweep + 2) * PERIOD_CYCLES + DECISION_STEP * 8 + 600);
      check(decide(sweep, level / 2, 2) == STRONG_CANDIDATE,
            $sformatf("detect write plan detects no aggressor in decision %0d", sweep));
      batch_add(1'b0, DETECTION_ADDRESS, detection_value(STRONG_CANDIDATE, sweep), '1, RESULT_OKAY);
      batch_add(1'b0, TARGET_ADDRESS, target_value(STRONG_CANDIDATE, forced_lag), '1,
                RESULT_OKAY);
      batch_add(1'b0, HANDOFFS_ADDRESS, 32'(copies - 1) << 16 | 32'(copies), '1, RESULT_OKAY);
      batch_finish();
    end

    // The forced copy is active and nothing is pending
    wait_time_index(longint'(late_period) * PERIOD_CYCLES + 1000);
    batch_add(1'b0, STATUS_ADDRESS,
              status_value(copies % 2, STRONG_CANDIDATE, forced_lag, 1'b0, 1'b0)
              | 32'h1 << STATUS_RUNNING, '1, RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'(copies) << 16 | 32'(copies), '1, RESULT_OKAY);
    batch_finish();

    // Every field changed, accepted in step 271 after the history read
    timed_detect_write(longint'(late_period) * PERIOD_CYCLES + LATE_WRITE_STEP * 8 + 3,
                       detect_value(THRESHOLD_LIMIT, 1, 1), accepted_cycle);
    $display("detect writes: every field accepted at cycle %0.2f of period %0d",
             accepted_cycle - late_period * PERIOD_CYCLES, late_period);
    check($rtoi($floor(accepted_cycle)) / 8 == late_period * PERIOD_CYCLES / 8 + LATE_WRITE_STEP,
          $sformatf("DETECT accepted at cycle %0.2f, planned in step %0d", accepted_cycle,
                    LATE_WRITE_STEP));

    // Old fields: 7 one sample above the target, moves off. New fields:
    // nothing detected. Either way the target stays and no copy starts.
    late_sweep = late_period - 2;
    wait_time_index(longint'(late_period) * PERIOD_CYCLES + DECISION_STEP * 8 + 600);
    read_okay(DETECTION_ADDRESS, detection);
    read_okay(TARGET_ADDRESS, target);
    read_okay(HANDOFFS_ADDRESS, handoffs);
    read_okay(STATUS_ADDRESS, status);
    old_detection = detection_value(decide(late_sweep, level / 2, 2), late_sweep);
    new_detection = detection_value(decide(late_sweep, THRESHOLD_LIMIT, 1), late_sweep);
    old_used = detection == old_detection;
    check(old_detection[31] && !new_detection[31], "late detect write plan does not tell the fields apart");
    check(old_used || detection == new_detection,
          $sformatf("DETECTION reads %08h after a DETECT write before step 512, expected %08h with the old fields or %08h with the new",
                    detection, old_detection, new_detection));
    check(target == target_value(STRONG_CANDIDATE, forced_lag),
          $sformatf("TARGET reads %08h after a DETECT write before step 512, expected %08h from the force",
                    target, target_value(STRONG_CANDIDATE, forced_lag)));
    check(handoffs == (32'(copies) << 16 | 32'(copies)),
          $sformatf("HANDOFFS reads %08h after a DETECT write before step 512, expected %08h",
                    handoffs, 32'(copies) << 16 | 32'(copies)));
    check((status & (32'h1 << STATUS_COPY_BUSY | 32'h1 << STATUS_SWITCH_PENDING
                     | 32'h1 << STATUS_REQUEST_HELD)) == 32'h0,
          $sformatf("STATUS reads %08h after a DETECT write before step 512, a copy is under way", status));
    $display("detect writes: decision %0d reads %s", late_sweep,
             fields_used(detection, old_detection, new_detection));

    // Threshold W with three hits and MOVE_HITS 1, written once decision 3
    // has taken its copy. Hits alone must not detect, so nothing is
    // detected and the forced target stays.
    wait_time_index(longint'(WEAK_SWEEP + 1) * PERIOD_CYCLES + DECISION_STEP * 8 + 600);
    register_write(DETECT_ADDRESS, detect_value(weak_threshold, WEAK_HITS, 1));
    batch_finish();
    check(core_cycle() < longint'(WEAK_SWEEP + 2) * PERIOD_CYCLES,
          $sformatf("DETECT for decision %0d written after its sweep ended", WEAK_SWEEP));
    wait_time_index(longint'(WEAK_SWEEP + 2) * PERIOD_CYCLES + DECISION_STEP * 8 + 600);
    for (int candidate = 0; candidate < candidate_count; candidate++)
      batch_add(1'b0, history_address(8 * WEAK_SWEEP + candidate),
                32'(history_lag[WEAK_SWEEP][candidate]) << 20
                | 32'(history_magnitude[WEAK_SWEEP][candidate]), '1, RESULT_OKAY);
    batch_finish();
    read_okay(DETECTION_ADDRESS, detection);
    read_okay(TARGET_ADDRESS, target);
    read_okay(HANDOFFS_ADDRESS, handoffs);
    read_okay(STATUS_ADDRESS, status);
    check(detection == detection_value(-1, WEAK_SWEEP),
          $sformatf("DETECTION reads %08h after sweep %0d with every peak at or below the threshold %0d and %0d hits of candidate 7 in the history, expected %08h",
                    detection, WEAK_SWEEP, weak_threshold,
                    count_hits(WEAK_SWEEP, STRONG_CANDIDATE, weak_threshold),
                    detection_value(-1, WEAK_SWEEP)));
    check(target == target_value(STRONG_CANDIDATE, forced_lag),
          $sformatf("TARGET reads %08h after sweep %0d with no peak above the threshold, expected %08h",
                    target, WEAK_SWEEP, target_value(STRONG_CANDIDATE, forced_lag)));
    check(handoffs == (32'(copies) << 16 | 32'(copies)),
          $sformatf("HANDOFFS reads %08h after sweep %0d with no peak above the threshold, expected %08h",
                    handoffs, WEAK_SWEEP, 32'(copies) << 16 | 32'(copies)));
    check(status == (status_value(copies % 2, STRONG_CANDIDATE, forced_lag, 1'b0, 1'b0)
                     | 32'h1 << STATUS_RUNNING),
          $sformatf("STATUS reads %08h after sweep %0d with no peak above the threshold, expected %08h",
                    status, WEAK_SWEEP,
                    status_value(copies % 2, STRONG_CANDIDATE, forced_lag, 1'b0, 1'b0)
                    | 32'h1 << STATUS_RUNNING));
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

  // Store writes against the start of a held copy
  // A held request starts eight cycles after the switch, which no transfer
  // times, so a store write can be between its read and its write when the
  // copy begins. Each step moves one write to an even word of candidate 6 a
  // core cycle later against the switch. The copy's first source word is odd,
  // so that its second read is from the even macros.
  localparam int START_STEPS = 12;
  localparam int START_FIRST_OFFSET = -10;

  function automatic int odd_first_word_lag();
    return (((taps - 1) / 2 - 4 * (2 * random_below(256) + 1) - random_below(4)) % 2048 + 2048) % 2048;
  endfunction

  task automatic test_copy_start_writes();
    int     source;
    int     lag;
    int     half;
    int     previous_source;
    int     previous_lag;
    int     word;
    int     part;
    longint switch_cycle;

    // One period for each step
    watchdog_ns = $realtime + real'(START_STEPS + 4) * PERIOD_CYCLES * period_ns * 1.5;

    // First copy, whose switch the first held request waits for. It must
    // start early enough to switch at the next period.
    if ((edge_count - first_normal_edge) % PERIOD_CYCLES > PERIOD_CYCLES - 2048)
      wait_time_index(((edge_count - first_normal_edge) / PERIOD_CYCLES + 1) * PERIOD_CYCLES + 100);
    previous_source = 7;
    previous_lag = odd_first_word_lag();
    force_handoff(previous_source, previous_lag);

    for (int step = 0; step < START_STEPS; step++) begin
      source = step % 2 == 0 ? 0 : 7;
      half = step % 2 == 0 ? 1 : 0;
      lag = odd_first_word_lag();
      force_handoff(source, lag);
      batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_REQUEST_HELD, 32'h8, RESULT_OKAY);
      batch_finish();

      // One write against the start, read back at once
      switch_cycle = ((edge_count - first_normal_edge) / PERIOD_CYCLES + 1) * PERIOD_CYCLES;
      wait_time_index(switch_cycle + START_FIRST_OFFSET + step);
      word = 2 * random_below(256);
      part = random_below(2);
      write_candidate_part(6, word, part, random_word());
      batch_finish();
      memory_verify(store_address(6, word, part));
      batch_finish();

      // Both macros of every other slice while the copy runs
      for (int candidate = 0; candidate < 8; candidate++)
        for (int odd = 0; odd < 2; odd++)
          if (candidate != source)
            write_candidate_part(candidate, 2 * random_below(256) + odd, random_below(2), random_word());
      batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_COPY_BUSY, 32'h2, RESULT_OKAY);
      batch_finish();

      wait_time_index(switch_cycle + 1000);
      batch_add(1'b0, STATUS_ADDRESS, status_value(1 - half, previous_source, previous_lag, 1'b0, 1'b1),
                '1, RESULT_OKAY);
      batch_finish();
      verify_half(half, source, lag);
      previous_source = source;
      previous_lag = lag;
    end
    memory_verify_all();
  endtask

  // Forces in the switch cycle
  // A force that reaches the core in the switch cycle is held behind the
  // switch. No transfer can be timed to a core cycle, so each period takes
  // one hclk edge to accept the force, chosen against the switch edge and as
  // far as it can be from the accept times already used, until no gap among
  // them is as long as a clk cycle. The arrival cycle grows by one for each
  // clk period of accept time, so one force lands in the switch cycle for
  // any crossing latency of SWITCH_FORCE_LATEST to SWITCH_FORCE_EARLIEST
  // cycles. A core reset comes first, because the alignment at the end of
  // test_handoff moves the switch against the bench's count of cycles.
  localparam int SWITCH_FORCE_EARLIEST = 9;
  localparam int SWITCH_FORCE_LATEST = 4;
  localparam int SWITCH_FORCE_STEP_LIMIT = 12;

  function automatic real largest_gap(real accepted[$], real first, real last);
    real points[$];
    real gap;
    points = accepted;
    points.push_back(first);
    points.push_back(last);
    points.sort();
    gap = 0.0;
    for (int k = 1; k < points.size(); k++)
      if (points[k] - points[k - 1] > gap)
        gap = points[k] - points[k - 1];
    return gap;
  endfunction

  function automatic real nearest_distance(real accepted[$], real first, real last, real point);
    real distance;
    distance = point - first < last - point ? point - first : last - point;
    foreach (accepted[k])
      if ((point > accepted[k] ? point - accepted[k] : accepted[k] - point) < distance)
        distance = point > accepted[k] ? point - accepted[k] : accepted[k] - point;
    return distance;
  endfunction

  task automatic test_switch_cycle_forces();
    int           candidate;
    int           lag;
    int           half;
    int           next_candidate;
    int           next_lag;
    int           copies;
    int           switches;
    int           steps;
    int           id;
    longint       switch_cycle;
    longint       now_hclk;
    longint       chosen_hclk;
    real          clk_spacing;
    real          hclk_spacing;
    real          first;
    real          last;
    real          relative;
    real          best_distance;
    real          accepted[$];
    realtime      now;
    realtime      switch_time;
    logic [31:0]  value;
    ahb_request_t request;
    ahb_outcome_t outcome;

    watchdog_ns = $realtime + real'(SWITCH_FORCE_STEP_LIMIT + 3) * PERIOD_CYCLES * period_ns * 1.5;
    core_reset(CORE_RESET_CYCLES);
    registers_reset_model();
    wait_core_ready();
    check_reset_state();

    // First copy, early in period 0, which switches at period 1
    candidate = 3;
    lag = random_below(2048);
    half = 1;
    force_handoff(candidate, lag);
    copies = 1;
    switches = 0;

    // Edge spacings of both clocks as simulated, and the window of accept
    // times against the switch edge
    @(negedge clk);
    now = $realtime;
    @(negedge clk);
    clk_spacing = $realtime - now;
    @(negedge hclk);
    now = $realtime;
    @(negedge hclk);
    hclk_spacing = $realtime - now;
    first = -real'(SWITCH_FORCE_EARLIEST) * clk_spacing;
    last = -real'(SWITCH_FORCE_LATEST) * clk_spacing;

    steps = 0;
    while (steps < SWITCH_FORCE_STEP_LIMIT && largest_gap(accepted, first, last) >= clk_spacing) begin
      next_candidate = candidate == 3 ? 4 : 3;
      next_lag = (lag + 1) % 2048;

      // Only the switch of the last copy is pending
      switch_cycle = ((edge_count - first_normal_edge) / PERIOD_CYCLES + 1) * PERIOD_CYCLES;
      wait_time_index(switch_cycle - 1000);
      batch_add(1'b0, STATUS_ADDRESS, 32'h1 << STATUS_SWITCH_PENDING,
                32'h1 << STATUS_COPY_BUSY | 32'h1 << STATUS_SWITCH_PENDING | 32'h1 << STATUS_REQUEST_HELD,
                RESULT_OKAY);
      batch_finish();

      // Switch edge and hclk grid of this period
      wait_time_index(switch_cycle - 200);
      switch_time = $realtime + real'(switch_cycle - core_cycle()) * clk_spacing - clk_spacing / 2.0;
      @(negedge hclk);
      now = $realtime;
      now_hclk = ahb.hclk_count;

      // The accept edge in the window farthest from the earlier ones
      chosen_hclk = -1;
      best_distance = 0.0;
      for (longint edge_number = now_hclk + 2; ; edge_number++) begin
        relative = now + real'(edge_number - now_hclk) * hclk_spacing - hclk_spacing / 2.0 - switch_time;
        if (relative > last)
          break;
        if (relative >= first && (chosen_hclk < 0
                                  || nearest_distance(accepted, first, last, relative) > best_distance)) begin
          chosen_hclk = edge_number;
          best_distance = nearest_distance(accepted, first, last, relative);
        end
      end
      check(chosen_hclk >= 0, "no hclk edge inside the window of accept times");
      relative = now + real'(chosen_hclk - now_hclk) * hclk_spacing - hclk_spacing / 2.0 - switch_time;
      accepted.push_back(relative);

      // The force, accepted at that edge
      value = FORCE_GO | 32'(next_lag) << 16 | 32'(next_candidate);
      request = ahb.transfer_request(1'b1, FORCE_ADDRESS, value, SIZE_WORD);
      request.start_cycle = chosen_hclk - 1;
      ahb.issue(request, id);
      ahb.await(id, outcome);
      register_model[FORCE_ADDRESS] = value & FORCE_MASK;
      check(outcome.result == RESULT_OKAY && outcome.accept_cycle == chosen_hclk,
            $sformatf("force of step %0d accepted at hclk %0d %s, planned at hclk %0d", steps,
                      outcome.accept_cycle, result_name(outcome.result), chosen_hclk));
      $display("switch force %0d: accepted %0.3f ns from the switch edge of cycle %0d", steps,
               relative, switch_cycle);

      // The old copy has switched in, and the forced one has run and waits
      wait_time_index(switch_cycle + 1000);
      copies++;
      switches++;
      batch_add(1'b0, STATUS_ADDRESS, status_value(half, candidate, lag, 1'b0, 1'b1), '1, RESULT_OKAY);
      batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches % 65536) << 16 | 32'(copies % 65536), '1,
                RESULT_OKAY);
      batch_add(1'b0, TARGET_ADDRESS, 32'h8000_0000 | 32'(next_candidate) << 28 | 32'(next_lag) << 16,
                '1, RESULT_OKAY);
      batch_finish();
      verify_half(1 - half, next_candidate, next_lag);
      candidate = next_candidate;
      lag = next_lag;
      half = 1 - half;
      steps++;
    end
    check(largest_gap(accepted, first, last) < clk_spacing,
          $sformatf("accept times leave a gap of %0.3f ns after %0d steps", largest_gap(accepted, first, last),
                    steps));

    // The last forced copy switches in
    switch_cycle = ((edge_count - first_normal_edge) / PERIOD_CYCLES + 1) * PERIOD_CYCLES;
    wait_time_index(switch_cycle + 1000);
    switches++;
    batch_add(1'b0, STATUS_ADDRESS, status_value(half, candidate, lag, 1'b0, 1'b0), '1, RESULT_OKAY);
    batch_add(1'b0, HANDOFFS_ADDRESS, 32'(switches % 65536) << 16 | 32'(copies % 65536), '1, RESULT_OKAY);
    batch_finish();
  endtask

  task automatic run_directed(string name);
    start_directed();
    case (name)
      "ahb": test_ahb();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "handoff": begin
        test_sweeps();
        test_detect_writes();
        core_reset(CORE_RESET_CYCLES);
        registers_reset_model();
        wait_core_ready();
        check_reset_state();
        test_handoff();
        test_copy_start_writes();
        test_switch_cycle_forces();
      end
      default: fail($sformatf("unknown run %s", name));
    endcase
    wait_clk(8);
  endtask
