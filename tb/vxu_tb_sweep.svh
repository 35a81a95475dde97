  // INJECTION SWEEP
  // The tile's result mask is byte select AND bit select, one gate for each of its 128 bits.
  // Every bit index is therefore injected on its own in every slice, which covers every tile in
  // both passes. A flipped bit always moves its byte's residue, so each injection must raise the
  // check flag whatever the operands.
  task automatic sweep_one(logic [2:0] slice, logic [6:0] bit_index);
    int b;
    int n;
    string where;
    issue_t item;
    vector_t wanted;
    logic [31:0] arm_word;
    logic [31:0] log_word;

    where = $sformatf("ADD injection into slice %0d bit %0d", slice, bit_index);
    item = op_item(OP_ADD, W8, noise_vector(), noise_vector());
    wanted = vector_result(item.op, item.width, item.a, item.b);
    wanted[int'(slice) * SLICE_BITS + int'(bit_index)] ^= 1'b1;

    // REGISTER WORDS
    // INJECT holds SLICE [2:0], UNIT [6:4], BIT [14:8] and ARM [31]. LOG holds kind [2:0], slice
    // [6:4], element [11:8], opcode [20:16], width code [26:24] and VALID [31]. At 8-bit elements
    // the failing element is the byte that holds the bit.
    arm_word = {1'b1, 16'b0, bit_index, 1'b0, INJ_ADD, 1'b0, slice};
    log_word = {1'b1, 4'b0, W8, 3'b0, OP_ADD, 4'b0, 4'(bit_index / 8), 1'b0, slice, 1'b0, ERR_RESIDUE};

    // ARM, THEN THE FIRST ADD THAT CAN TAKE IT
    // An arm that takes effect at edge b is pending from cycle b + 4.
    write_reg(ADDR_INJECT, arm_word, b);
    wait_until(b + 3);
    issue_next = item;
    tick();
    n = cycle;

    // RESULT AND FLAG
    wait_until(n + latency(OP_ADD, tiles));
    expect_signal({"res_valid of the ", where}, res_valid, 1'b1);
    if (res_data !== wanted)
      fail($sformatf("res_data of the %s: slices %08b differ", where, differing_slices(res_data, wanted)));
    tick();
    expect_signal({"res_chk_valid of the ", where}, res_chk_valid, 1'b1);
    expect_signal({"res_chk_err of the ", where}, res_chk_err, 1'b1);

    // FIRST-ERROR LOG
    // The event reaches collection in the flag's cycle and is logged one edge later.
    wait_until(n + latency(OP_ADD, tiles) + 2);
    expect_register(ADDR_LOG, log_word, {"LOG after the ", where});
    write_quiet(ADDR_LOG, 32'h8000_0000);
  endtask

  task automatic test_inject_sweep();
    logic [31:0] data;

    for (int slice = 0; slice < SLICES; slice++)
      for (int bit_index = 0; bit_index < SLICE_BITS; bit_index++)
        sweep_one(3'(slice), 7'(bit_index));

    // TOTALS
    read_reg(ADDR_ERR_RESIDUE, data);
    expect_equal("ERR_RESIDUE after the sweep", data, 32'(SLICES * SLICE_BITS));
    read_all();
  endtask
