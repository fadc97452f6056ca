  // Model case player, included in ric_tb

  typedef struct {
    longint      cycle;
    int          op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          line;
  } case_op_t;

  case_op_t case_ops[$];
  longint   reset_begin[$];
  longint   reset_end[$];
  string    case_path;

  function automatic logic is_directed(string name);
    return name == "ahb" || name == "resets" || name == "reset_sweep" || name == "handoff";
  endfunction

  function automatic logic reset_scheduled(longint cycle);
    foreach (reset_begin[k])
      if (cycle >= reset_begin[k] && cycle < reset_end[k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic comment_line(string line);
    int first;
    first = 0;
    while (first < line.len() && (line[first] == " " || line[first] == "\t"))
      first++;
    if (first >= line.len() || line[first] == "\n" || line[first] == "\r")
      return 1'b1;
    return first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/";
  endfunction

  // Reads stream.hex or expect.hex into one packed word per cycle. A line
  // "* N" repeats the record before it N more times.
  task automatic load_samples(string name, ref logic [36:0] data[$]);
    int          fd;
    int          line_number;
    string       line;
    logic [3:0]  valid;
    logic [3:0]  clip;
    logic [3:0]  ant;
    logic [15:0] i_value;
    logic [15:0] q_value;
    logic [31:0] repeats;
    logic [36:0] record;
    fd = $fopen({case_path, "/", name}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/%s", case_path, name));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (comment_line(line))
        continue;
      if (line[0] == "*") begin
        if (data.size() == 0 || $sscanf(line.substr(1, line.len() - 1), "%h", repeats) != 1) begin
          fail($sformatf("%s line %0d: bad repeat record %s", name, line_number, line));
          break;
        end
        record = data[data.size() - 1];
        repeat (repeats)
          data.push_back(record);
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h", valid, clip, ant, i_value, q_value) != 5) begin
        fail($sformatf("%s line %0d unreadable: %s", name, line_number, line));
        break;
      end
      data.push_back({valid[0], clip[0], ant[2:0], i_value, q_value});
    end
    $fclose(fd);
  endtask

  task automatic load_ops();
    int          fd;
    int          line_number;
    string       line;
    case_op_t    entry;
    logic [31:0] cycle;
    logic [7:0]  op;
    fd = $fopen({case_path, "/ops.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/ops.hex", case_path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (comment_line(line))
        continue;
      if ($sscanf(line, "%h %h %h %h %h", cycle, op, entry.address, entry.data, entry.mask) != 5) begin
        fail($sformatf("ops.hex line %0d unreadable: %s", line_number, line));
        break;
      end
      entry.cycle = longint'(cycle);
      entry.op = int'(op);
      entry.line = line_number;
      case_ops.push_back(entry);
      if (entry.op == 'h10) begin
        reset_begin.push_back(entry.cycle);
        reset_end.push_back(entry.cycle + longint'(entry.data));
      end
    end
    $fclose(fd);
  endtask

  // Steady window of the workload, from the case.txt line "steady FIRST LAST"
  // (cycles, both included)
  longint window_begin = -1;
  longint window_end = -1;

  task automatic load_window();
    int     fd;
    string  line;
    longint first;
    longint last;
    fd = $fopen({case_path, "/case.txt"}, "r");
    if (fd == 0)
      return;
    while ($fgets(line, fd) != 0)
      if (line.len() > 7 && line.substr(0, 6) == "steady ")
        if ($sscanf(line.substr(7, line.len() - 1), "%d %d", first, last) == 2) begin
          window_begin = first;
          window_end = last + 1;
        end
    $fclose(fd);
  endtask

  // Workload figures
  //
  // Latency counts rising edges from the edge that samples the first valid
  // input to the edge after which its result is on out_*, both included. A
  // sample counts as cancelled when it is valid and equals the model's
  // cancelled value, which every expect line of the steady window holds.
  longint first_input_cycle = -1;
  longint first_output_cycle = -1;
  longint window_cancelled = 0;
  longint window_changed = 0;
  longint window_order_errors = 0;

  function automatic void measure_workload(longint cycle);
    logic [36:0] source;
    longint      latency;
    if (first_input_cycle < 0 && cycle < stream_data.size() && stream_data[cycle][36])
      first_input_cycle = cycle;
    if (first_output_cycle < 0 && first_input_cycle >= 0 && out_valid)
      first_output_cycle = cycle;
    if (window_begin < 0 || cycle < window_begin || cycle >= window_end || first_output_cycle < 0)
      return;
    latency = first_output_cycle - first_input_cycle + 1;
    source = stream_data[cycle - latency + 1];
    if ({out_valid, out_clip, out_ant} !== source[36:32])
      window_order_errors++;
    if (out_valid && {out_valid, out_clip, out_ant, out_i, out_q} === expect_data[cycle])
      window_cancelled++;
    if (out_valid && {out_i, out_q} !== source[31:0])
      window_changed++;
  endfunction

  task automatic report_workload();
    longint window_cycles;
    if (window_begin < 0) begin
      fail("no steady window in case.txt");
      return;
    end
    if (first_output_cycle < 0) begin
      fail("no valid output seen, latency not measured");
      return;
    end
    window_cycles = window_end - window_begin;
    check(window_order_errors == 0,
          $sformatf("%0d window cycles do not follow the measured latency", window_order_errors));
    $display("steady window %0d to %0d: %0d cancelled samples, %0d differ from their input",
             window_begin, window_end - 1, window_cancelled, window_changed);
    $display("FIGURE latency_cycles %0d", first_output_cycle - first_input_cycle + 1);
    $display("FIGURE samples_per_cycle %0.4f", real'(window_cancelled) / real'(window_cycles));
  endtask

  // Ops
  // The cases let a write land up to 64 cycles after its op cycle, so an
  // op issued later than this is reported to explain a mismatch.
  localparam int LATE_OP_CYCLES = 24;
  int        late_ops = 0;
  logic      trace_ops = 1'b0;
  int        pending_id[$];
  case_op_t  pending_op[$];

  function automatic string op_text(case_op_t entry);
    return $sformatf("ops line %0d (op %02h at cycle %0d, address %04h, data %08h, mask %08h)",
                     entry.line, entry.op, entry.cycle, entry.address, entry.data, entry.mask);
  endfunction

  task automatic retire_op();
    ahb_outcome_t outcome;
    case_op_t     entry;
    entry = pending_op.pop_front();
    ahb.await(pending_id.pop_front(), outcome);
    if (trace_ops)
      $display("%s: %s, read data %08h", op_text(entry), result_name(outcome.result), outcome.rdata);
    case (entry.op)
      'h01:
        check(outcome.result == RESULT_OKAY,
              $sformatf("%s ended %s", op_text(entry), result_name(outcome.result)));
      'h02:
        check(outcome.result == RESULT_OKAY && (outcome.rdata & entry.mask) == (entry.data & entry.mask),
              $sformatf("%s read %08h %s", op_text(entry), outcome.rdata, result_name(outcome.result)));
      'h07:
        check(outcome.result == RESULT_ERROR
              || outcome.result == RESULT_OKAY && (outcome.rdata & entry.mask) == (entry.data & entry.mask),
              $sformatf("%s read %08h %s", op_text(entry), outcome.rdata, result_name(outcome.result)));
      default:
        check(outcome.result == RESULT_ERROR,
              $sformatf("%s ended %s, expected ERROR", op_text(entry), result_name(outcome.result)));
    endcase
  endtask

  task automatic wait_case_cycle(longint cycle);
    while (edge_count - case_start_edge < cycle)
      @(negedge clk);
  endtask

  task automatic play_ops();
    ahb_request_t request;
    int           id;
    foreach (case_ops[k]) begin
      case (case_ops[k].op)
        'h01, 'h02, 'h03, 'h04, 'h05, 'h07: begin
          wait_case_cycle(case_ops[k].cycle);
          while (pending_id.size() >= 2)
            retire_op();
          request = ahb.transfer_request(case_ops[k].op inside {'h01, 'h03, 'h05},
                                         case_ops[k].address, case_ops[k].data,
                                         case_ops[k].op == 'h05 ? SIZE_BYTE : SIZE_WORD);
          ahb.issue(request, id);
          pending_id.push_back(id);
          pending_op.push_back(case_ops[k]);
          if (edge_count - case_start_edge > case_ops[k].cycle + LATE_OP_CYCLES)
            late_ops++;
        end
        'h10: ;
        'h11: begin
          while (pending_id.size() > 0)
            retire_op();
          wait_case_cycle(case_ops[k].cycle);
          ahb_reset(int'(case_ops[k].data));
        end
        'h1F: begin
          while (pending_id.size() > 0)
            retire_op();
          wait_case_cycle(case_ops[k].cycle + 1);
          return;
        end
        default:
          fail($sformatf("%s: unknown op", op_text(case_ops[k])));
      endcase
    end
    fail("ops.hex has no end record");
  endtask

  task automatic play_case(string name);
    case_path = {case_root, "/", name};
    trace_ops = $test$plusargs("trace_ops");
    load_samples("stream.hex", stream_data);
    load_samples("expect.hex", expect_data);
    load_ops();
    load_window();
    if (failures > 0 || case_ops.size() == 0)
      return;
    player_end_cycle = case_ops[case_ops.size() - 1].cycle;
    check(case_ops[case_ops.size() - 1].op == 'h1F, "ops.hex does not end with op 1F");
    check(stream_data.size() > player_end_cycle && expect_data.size() > player_end_cycle,
          $sformatf("stream.hex (%0d lines) or expect.hex (%0d lines) ends before cycle %0d",
                    stream_data.size(), expect_data.size(), player_end_cycle));
    $display("case %s: %0d cycles, %0d ops", name, player_end_cycle + 1, case_ops.size());
    watchdog_ns = $realtime + (real'(player_end_cycle) + 20000.0) * period_ns * 1.5;
    player_mode = 1'b1;

    // Initial resets, then cycle 0 two edges after rst_n is first sampled high
    wait_hclk(16);
    hresetn = 1'b1;
    while (edge_count < 80)
      @(negedge clk);
    rst_n = 1'b1;
    case_start_edge = edge_count + 3;
    run_start_edge = case_start_edge;
    case_started = 1'b1;

    play_ops();
    if (late_ops > 0)
      $display("note: %0d operations were issued more than %0d cycles after their cycle",
               late_ops, LATE_OP_CYCLES);
    if (name == "workload")
      report_workload();
  endtask
