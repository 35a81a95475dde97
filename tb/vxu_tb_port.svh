  // REGISTER PORT: CLEARS SEEN AFTER THEIR B HANDSHAKE
  // Each clear is written at edge b with CTRL.IRQ_EN set and a COLLISION error present. Its B
  // handshake is at edge b + 2, so a read presented in the next cycle is accepted at edge b + 4 and
  // must see the clear. An illegal issue in cycle b + 1, the cycle that ends with the B handshake,
  // reaches collection at edge b + 3 and must be kept. A register reset from cycle b + 2 must not undo the
  // clear, which then shows in reads from edge z on.
  task automatic test_port_clear();
    logic [7:0] targets [3] = '{ADDR_STATUS, ADDR_LOG, ADDR_COUNT_CLEAR};
    logic [31:0] clear_data [3] = '{32'h1F, 32'h8000_0000, 32'h1};
    logic [7:0] first_read [3] = '{ADDR_STATUS, ADDR_LOG, ADDR_ERR_COLLISION};
    for (int t = 0; t < 3; t++)
      for (int reset = 0; reset < 2; reset++) begin
        int n;
        int b;
        int id;
        string where;
        issue_t long_item;
        issue_t add_item;
        issue_t illegal;
        logic [31:0] collision_log;
        logic [31:0] illegal_log;

        // COLLISION ERROR PRESENT
        clear_errors();
        write_quiet(ADDR_CTRL, 32'h1F);
        n = cycle + 4;
        long_item = op_item(OP_MULEU, W8, noise_vector(), noise_vector());
        add_item = op_item(OP_ADD, W16, noise_vector(), noise_vector());
        plan_issue(n, long_item);
        plan_issue(n + 2, add_item);
        collision_log = log_value(ERR_COLLISION, 3'd0, 4'd0, add_item.op, add_item.width);
        wait_until(n + 12);
        expect_signal("err_irq with a COLLISION error present", err_irq, 1'b1);

        // CLEAR, THEN A READ OR A REGISTER RESET
        b = plan_write(targets[t], clear_data[t], cycle + 6);
        where = $sformatf("clear of %02h", targets[t]);
        if (reset) begin
          plan_axi_reset(b + 2);
          wait_until(b + 24);
          check_plans();
          expect_register(ADDR_STATUS, t == 0 ? 32'h00 : 32'h04, {"STATUS after a register reset from the B handshake of a ", where});
          expect_register(ADDR_LOG, t == 1 ? 32'h0 : collision_log, {"LOG after a register reset from the B handshake of a ", where});
          expect_register(ADDR_ERR_COLLISION, t == 2 ? 32'h0 : 32'h1,
                          {"ERR_COLLISION after a register reset from the B handshake of a ", where});
          expect_register(ADDR_OPS_LO, t == 2 ? 32'h0 : 32'h1, {"OPS after a register reset from the B handshake of a ", where});
          expect_register(ADDR_CTRL, 32'h0F, {"CTRL after a register reset from the B handshake of a ", where});
          continue;
        end
        illegal = op_item(t == 1 ? 5'h03 : 5'h0A, W16, noise_vector(), noise_vector());
        illegal_log = log_value(ERR_ILLEGAL, 3'd0, 4'd0, illegal.op, illegal.width);
        plan_issue(b + 1, illegal);
        id = plan_read(first_read[t], b + 4);
        expect_read(id, b + 4, 32'h0, {"read presented right after the B handshake of a ", where});
        wait_until(b + 12);
        check_plans();

        // EVENT IN THE CYCLE OF THE B HANDSHAKE KEPT
        expect_signal({"err_irq of an ILLEGAL event at the B handshake of a ", where}, err_irq, 1'b1);
        expect_register(ADDR_STATUS, t == 0 ? 32'h10 : 32'h14, {"STATUS with an ILLEGAL event at the B handshake of a ", where});
        expect_register(ADDR_LOG, t == 1 ? illegal_log : collision_log,
                        {"LOG with an ILLEGAL event at the B handshake of a ", where});
        expect_register(ADDR_ERR_ILLEGAL, 32'h1, {"ERR_ILLEGAL with an ILLEGAL event at the B handshake of a ", where});
        expect_register(ADDR_ERR_COLLISION, t == 2 ? 32'h0 : 32'h1,
                        {"ERR_COLLISION with an ILLEGAL event at the B handshake of a ", where});
      end
    write_quiet(ADDR_CTRL, 32'h0F);
    clear_errors();
    read_all();
  endtask

  // REGISTER PORT: HANDSHAKES AT EDGE f OF A CORE RESET
  // A write and a read are offered for edge f, the first register edge after edge r. Where f is
  // r + 1 the ready outputs are still high in cycle r, so both are taken at f, the write's values are
  // written and its arm does not act. Where f is r + 2 the ready outputs fall in cycle r, so neither
  // is taken before the ready outputs rise, and the arm then acts on the first ADD that can take it.
  // Last, a second reset that starts at the register edge where they would rise keeps them low.
  task automatic test_port_core_reset();
    int r;
    int e;
    int read_id;

    for (int kind = 0; kind < 2; kind++)
      for (int p = 0; p < 2; p++) begin
        int f;
        int q;
        int n;
        int write_id;
        string where;
        issue_t item;
        vector_t clean;

        // ERROR PRESENT, INJECT FIELDS SET
        clear_errors();
        write_quiet(ADDR_CTRL, 32'h0F);
        write_quiet(ADDR_INJECT, inject_value(0, 3'd5, INJ_MUL, 7'd77));
        preload_event(5'h1F);

        // RESET AND TRANSFERS
        f = first_half_from(cycle + 12);
        r = f - 1 - p;
        q = r + 8;
        e = p ? core_access_edge(r) : f;
        where = $sformatf("%s offered at edge f = r + %0d", kind == 0 ? "arm" : "CTRL write", f - r);
        plan_core_reset(r);
        if (kind == 0)
          write_id = plan_write_split(ADDR_INJECT, 32'h8000_0000, 4'hF, f, f);
        else
          write_id = plan_write_split(ADDR_CTRL, 32'h15, 4'hF, f, f);
        read_id = plan_read(ADDR_STATUS, f);

        // READY OUTPUTS IN CYCLES r AND r + 1
        wait_until(r - 1);
        while (cycle < r + 1) begin
          tick();
          expect_signal($sformatf("s_axi_awready in cycle r%s with f = r + %0d", signed_text(cycle - r), f - r), s_axi_awready,
                        1'(p == 0 && cycle == r));
          expect_signal($sformatf("s_axi_wready in cycle r%s with f = r + %0d", signed_text(cycle - r), f - r), s_axi_wready,
                        1'(p == 0 && cycle == r));
          expect_signal($sformatf("s_axi_arready in cycle r%s with f = r + %0d", signed_text(cycle - r), f - r), s_axi_arready,
                        1'(p == 0 && cycle == r));
        end

        // EDGES TAKEN
        expect_write(write_id, e, where);
        expect_read(read_id, e, p ? 32'h0 : 32'h10, {"STATUS read with the ", where});

        // OUTCOME
        if (kind == 0) begin
          n = p ? e + 4 : q + 4;
          item = op_item(OP_ADD, W8, noise_vector(), noise_vector());
          plan_issue(n, item);
          clean = vector_result(item.op, item.width, item.a, item.b);
          if (p)
            expect_register(ADDR_INJECT, 32'h8000_0000, {"INJECT after the ", where});
          wait_until(n + latency(OP_ADD, tiles));
          expect_signal({"bit 0 of the ADD after the ", where}, res_data[0], clean[0] ^ 1'(p));
          idle(12);
          expect_register(ADDR_INJECT, 32'h0, {"INJECT after the ADD following the ", where});
          expect_register(ADDR_ERR_RESIDUE, 32'(p), {"faults after the ", where});
          expect_register(ADDR_LOG, p ? log_value(ERR_RESIDUE, 3'd0, 4'd0, OP_ADD, W8) : 32'h0, {"LOG after the ", where});
        end else begin
          wait_until(q + 8);
          expect_register(ADDR_CTRL, 32'h15, {"CTRL after the ", where});
          expect_register(ADDR_INJECT, inject_value(0, 3'd5, INJ_MUL, 7'd77), {"INJECT after the ", where});
        end
      end
    write_quiet(ADDR_CTRL, 32'h0F);

    // SECOND RESET FROM THE RISE
    clear_errors();
    r = first_half_from(cycle + 8);
    e = first_half_from(r + 10);
    plan_core_reset(r);
    wait_until(r + 8);
    plan_core_reset(e);
    read_id = plan_read(ADDR_ID, e + 2);
    while (cycle < e + 1) begin
      tick();
      if (cycle >= e)
        expect_signal($sformatf("ready outputs in cycle %0d of a core reset from a register edge", cycle - e),
                      s_axi_awready | s_axi_wready | s_axi_arready, 1'b0);
    end
    expect_read(read_id, core_access_edge(e), id_value(tiles), "ID read offered as a second core reset starts");
    clear_errors();
    read_all();
  endtask

  // REGISTER PORT: RESPONSES WAITING AT A REGISTER RESET
  // A CTRL write and a read of ID are answered while s_axi_bready and s_axi_rready are low. The
  // register reset starts in cycle s, just after the register edge a - 2 or in the cycle before edge
  // a. The ready inputs rise in cycle a - 2 where hold is 0, and stay low where it is 1. BVALID and
  // RVALID must be low in every cycle with s_axi_aresetn low, so neither response completes at edge a.
  // A SUB issued in cycle a - 1 must complete as usual.
  task automatic test_port_axi_reset();
    for (int hold = 0; hold < 2; hold++)
      for (int p = 0; p < 2; p++) begin
        int x;
        int a;
        int s;
        int write_id;
        int read_id;
        int delay;
        string where;

        // RESPONSES WAITING
        drain();
        x = first_half_from(cycle + 8);
        a = x + 10;
        s = p ? a - 1 : a - 2;
        delay = hold ? 10 : (a - 2 - x) / 2;
        write_id = plan_write_split(ADDR_CTRL, 32'h13, 4'hF, x, x, delay);
        read_id = plan_read(ADDR_ID, x, delay);
        plan_axi_reset(s);
        plan_issue(a - 1, op_item(OP_SUB, W32, noise_vector(), noise_vector()));
        where = $sformatf("register reset from cycle a%s with the ready inputs %s", signed_text(s - a),
                          hold ? "low" : "high in cycle a - 1");
        wait_until(x);
        expect_signal("s_axi_bvalid of the CTRL write", s_axi_bvalid, 1'b1);
        expect_signal("s_axi_rvalid of the ID read", s_axi_rvalid, 1'b1);

        // CYCLES WITH s_axi_aresetn LOW
        while (cycle < a + 4) begin
          tick();
          if (s_axi_aresetn === 1'b0) begin
            expect_signal($sformatf("s_axi_bvalid in cycle a%s, %s", signed_text(cycle - a), where), s_axi_bvalid, 1'b0);
            expect_signal($sformatf("s_axi_rvalid in cycle a%s, %s", signed_text(cycle - a), where), s_axi_rvalid, 1'b0);
          end
          if (cycle == a - 1 && s_axi_bready === 1'b1 && s_axi_bvalid === 1'b1)
            fail({"write response completed at edge a, ", where});
          if (cycle == a - 1 && s_axi_rready === 1'b1 && s_axi_rvalid === 1'b1)
            fail({"read response completed at edge a, ", where});
        end
        if (!hold && (s_axi_bready !== 1'b0 || s_axi_rready !== 1'b0))
          fail("test: ready inputs still high after edge a");
        expect_write(write_id, x, "CTRL write answered before a register reset");
        expect_read_edge(read_id, x, "ID read answered before a register reset");

        // PORT AFTER THE RESET
        wait_until(a + 12);
        read_expect(ADDR_CTRL, 32'h0F);
        write_quiet(ADDR_CTRL, 32'h1B);
        read_expect(ADDR_CTRL, 32'h1B);
        read_expect(ADDR_ID, id_value(tiles));
        write_quiet(ADDR_CTRL, 32'h0F);
      end
    read_all();
  endtask
