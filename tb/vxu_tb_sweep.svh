  // INJECTION SWEEP
  // Every unit of INJECT is armed in every slice named by the register, which covers every tile in
  // both passes with fewer than eight tiles. ADD, MUL and SUM invert every result bit, DIFF every bit
  // of the raw-difference shadow, PARITY every parity bit and CHECK every byte element.
  //
  // ADD, MUL and SUM share one result mask in the tile, which is byte select AND bit select with one
  // gate for each of its 128 bits, so a stuck bit of that mask fails all three sweeps. PARITY shares
  // the byte mask of the parity correction with these three units. MUL, SUM and PARITY on a long
  // operation also share the stages that carry the bit index to the result stage. DIFF has a mask of
  // its own on the shadow, and CHECK its own lane decode in the residue checker.
  //
  // A flipped result or shadow bit moves its element's residue by a power of two, and a CHECK fault
  // moves the prediction by one, never by a multiple of 15, so each injection must raise the check
  // flag whatever the operands.

  // SCHEDULE
  // One injection at a time. The arm takes effect at register edge b and the operation is issued in
  // cycle b + 4, the first that can take it. With latency L its flag is driven in cycle b + L + 5, and
  // the log holds the event from edge b + L + 6. The log is read at the first register edge r from
  // b + L + 7. Its clear is written at edge r - 6, so that it acts at edge r and the read accepted at
  // that edge still returns the entry. The next arm takes effect at edge r + 2. A clear written at or
  // after the read would add two cycles or more to every injection and take the sweep past the
  // watchdog's cycle limit.
  int          sweep_counts [6];
  int          sweep_next_arm;
  int          sweep_read_id;
  int          sweep_read_edge;
  logic [31:0] sweep_log_word;
  string       sweep_where;

  function automatic string unit_name(logic [2:0] unit);
    case (unit)
      INJ_ADD:   return "ADD";
      INJ_DIFF:  return "DIFF";
      INJ_MUL:   return "MUL";
      INJ_SUM:   return "SUM";
      INJ_CHECK: return "CHECK";
      default:   return "PARITY";
    endcase
  endfunction

  // OPERATIONS
  // The opcode turns with the index within the unit's class, always at 8-bit source elements.
  // PARITY takes any class, so it turns through add-class, multiply and sum-across, which carry the
  // fault by different stages.
  function automatic issue_t sweep_item(logic [2:0] unit, int index);
    logic [4:0] add_class [9] = '{OP_ADD, OP_SUB, OP_CMPEQ, OP_CMPGTU, OP_CMPGTS, OP_MINU, OP_MINS, OP_MAXU, OP_MAXS};
    logic [4:0] multiply [4] = '{OP_MULEU, OP_MULES, OP_MULOU, OP_MULOS};
    logic [4:0] sum [2] = '{OP_SUMWU, OP_SUMWS};
    logic [4:0] op;
    case (unit)
      INJ_DIFF: op = add_class[2 + index % 7];
      INJ_MUL:  op = multiply[index % 4];
      INJ_SUM:  op = sum[index % 2];
      INJ_PARITY:
        case (index % 3)
          0: op = add_class[index % 9];
          1: op = multiply[index % 4];
          default: op = sum[index % 2];
        endcase
      default:  op = add_class[index % 9];
    endcase
    return op_item(op, W8, noise_vector(), noise_vector());
  endfunction

  // LOG OF THE LAST INJECTION
  task automatic sweep_log_check();
    if (sweep_where != "")
      expect_read(sweep_read_id, sweep_read_edge, sweep_log_word, {"LOG after the ", sweep_where});
    sweep_where = "";
  endtask

  // ONE INJECTION
  task automatic sweep_one(logic [2:0] unit, logic [2:0] slice, logic [6:0] bit_index, issue_t item);
    int b;
    int n;
    int r;
    int delay;
    int read_id;
    string where;
    vector_t wanted;
    parity_t wanted_par;
    logic [2:0] kind;
    logic [3:0] element;

    where = $sformatf("%s injection into slice %0d bit %0d (op %02h)", unit_name(unit), slice, bit_index, item.op);
    delay = latency(item.op, tiles);

    // ARM, OPERATION, CLEAR AND READ
    b = plan_write(ADDR_INJECT, {1'b1, 16'b0, bit_index, 1'b0, unit, 1'b0, slice}, sweep_next_arm);
    n = b + 4;
    r = first_half_from(b + delay + 7);
    plan_issue(n, item);
    void'(plan_write(ADDR_LOG, 32'h8000_0000, r - 6));
    read_id = plan_read(ADDR_LOG, r);
    sweep_log_check();

    // EXPECTED RESULT
    // A result fault shows at res_data, and res_par follows it. A PARITY fault shows at res_par
    // alone, and DIFF and CHECK faults at neither.
    wanted = vector_result(item.op, item.width, item.a, item.b);
    if (unit inside {INJ_ADD, INJ_MUL, INJ_SUM})
      wanted[int'(slice) * SLICE_BITS + int'(bit_index)] ^= 1'b1;
    wanted_par = vector_parity(wanted);
    if (unit == INJ_PARITY)
      wanted_par[int'(slice) * LANES + int'(bit_index) / 8] ^= 1'b1;

    // RESULT AND FLAG
    wait_until(n + delay);
    expect_signal({"res_valid of the ", where}, res_valid, 1'b1);
    if (res_data !== wanted)
      fail($sformatf("res_data of the %s: slices %08b differ", where, differing_slices(res_data, wanted)));
    if (res_par !== wanted_par)
      fail($sformatf("res_par of the %s: got %032h expected %032h", where, res_par, wanted_par));
    tick();
    expect_signal({"res_chk_valid of the ", where}, res_chk_valid, 1'b1);
    expect_signal({"res_chk_err of the ", where}, res_chk_err, 1'b1);

    // LOG WORD
    // LOG holds kind [2:0], slice [6:4], element [11:8], opcode [20:16], width code [26:24] and VALID
    // [31]. The element is the result element that holds the bit, which for a parity fault is the
    // byte's lane divided by the element's size in bytes.
    kind = unit == INJ_PARITY ? ERR_PARITY : ERR_RESIDUE;
    element = 4'(int'(bit_index) / result_bits(item.op, item.width));
    sweep_log_word = {1'b1, 4'b0, item.width, 3'b0, item.op, 4'b0, element, 1'b0, slice, 1'b0, kind};
    sweep_read_id = read_id;
    sweep_read_edge = r;
    sweep_where = where;
    sweep_next_arm = r + 2;
    sweep_counts[unit]++;
    check_plans();
  endtask

  // ONE UNIT
  // ADD, DIFF, MUL and SUM take every bit of the slice. CHECK and PARITY take one bit in each byte,
  // since BIT / 8 selects the element or parity bit, and the low bits turn to show that they are
  // ignored.
  task automatic sweep_unit(logic [2:0] unit);
    int index;
    index = 0;
    for (int slice = 0; slice < SLICES; slice++)
      if (unit inside {INJ_CHECK, INJ_PARITY})
        for (int lane = 0; lane < LANES; lane++) begin
          sweep_one(unit, 3'(slice), 7'(8 * lane + (lane + slice) % 8), sweep_item(unit, index));
          index++;
        end
      else
        for (int bit_index = 0; bit_index < SLICE_BITS; bit_index++) begin
          sweep_one(unit, 3'(slice), 7'(bit_index), sweep_item(unit, index));
          index++;
        end
  endtask

  task automatic test_inject_sweep();
    int start;
    int residue_total;
    logic [31:0] data;

    start = cycle;
    sweep_next_arm = cycle + 4;
    sweep_where = "";
    foreach (sweep_counts[unit])
      sweep_counts[unit] = 0;
    for (int unit = 0; unit <= 5; unit++)
      sweep_unit(3'(unit));
    sweep_log_check();

    // TOTALS
    for (int unit = 0; unit <= 5; unit++)
      $display("SWEEP %s %0d injections", unit_name(3'(unit)), sweep_counts[unit]);
    $display("SWEEP %0d cycles", cycle - start);
    residue_total = sweep_counts[INJ_ADD] + sweep_counts[INJ_DIFF] + sweep_counts[INJ_MUL] + sweep_counts[INJ_SUM] +
                    sweep_counts[INJ_CHECK];
    read_reg(ADDR_ERR_RESIDUE, data);
    expect_equal("ERR_RESIDUE after the sweep", data, 32'(residue_total));
    read_reg(ADDR_ERR_PARITY, data);
    expect_equal("ERR_PARITY after the sweep", data, 32'(sweep_counts[INJ_PARITY]));
    read_reg(ADDR_OPS_LO, data);
    expect_equal("OPS_LO after the sweep", data, 32'(residue_total + sweep_counts[INJ_PARITY]));
    read_all();
  endtask
