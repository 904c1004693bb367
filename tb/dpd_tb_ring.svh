// Register ring master

    typedef struct {
        logic [47:0] packet;
        longint      id;
        longint      edge_in;
    } ring_entry_t;

    ring_entry_t ring_queue[$];
    ring_entry_t ring_pending[$];
    longint      ring_issued = 0;
    logic [47:0] ring_reply_data [longint];
    bit          ring_reply_ok [longint];
    longint      ring_reply_edge [longint];
    logic [31:0] ring_lfsr = 32'h0BAD_F00D;

    // Ring reset windows as edges, as for the chain
    longint ring_fall[$];
    longint ring_rise[$];

    function automatic logic [47:0] ring_packet(bit served, bit error, logic [3:0] hop, bit broadcast,
                                                bit write, logic [7:0] address, logic [31:0] data);
        return {served, error, hop, broadcast, write, address, data};
    endfunction

    function automatic string packet_text(logic [47:0] packet);
        return $sformatf("served %0d error %0d hop %0d broadcast %0d write %0d address %02h data %08h",
                         packet[47], packet[46], packet[45:42], packet[41], packet[40], packet[39:32],
                         packet[31:0]);
    endfunction

    function automatic int ring_class(longint sampled);
        for (int k = 0; k < ring_fall.size(); k++) begin
            longint rise;
            rise = k < ring_rise.size() ? ring_rise[k] : 64'h7FFF_FFFF_FFFF;
            if (sampled >= ring_fall[k] && sampled <= rise + 2)
                return sampled <= ring_fall[k] + 1 ? OPTIONAL : BLOCKED;
        end
        return NORMAL;
    endfunction

    function automatic bit ring_quiet(longint observed);
        for (int k = 0; k < ring_fall.size(); k++) begin
            longint rise;
            rise = k < ring_rise.size() ? ring_rise[k] : 64'h7FFF_FFFF_FFFF;
            if (observed >= ring_fall[k] + 4 && observed <= rise + 3)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // Send queued packets, one a cycle
    always @(negedge ring_clk) begin
        ring_lfsr = lfsr_next(ring_lfsr);
        if (ring_queue.size() > 0) begin
            ring_entry_t entry;
            entry = ring_queue.pop_front();
            entry.edge_in = ring_edge + 1;
            ring_in_valid = 1'b1;
            ring_in_data = entry.packet;
            ring_pending.push_back(entry);
        end else begin
            ring_in_valid = 1'b0;
            ring_in_data = {ring_lfsr[15:0], ring_lfsr};
        end
    end

    // Take every returning packet exactly two cycles after it was sent
    always @(negedge ring_clk) begin
        longint observed;
        observed = ring_edge + 1;
        if (observed >= 5) begin
            if (ring_out_valid && ring_quiet(observed))
                fail($sformatf("ring_out_valid high while the ring port is closed (%s)",
                               packet_text(ring_out_data)));
            if (ring_out_valid) begin
                if (ring_pending.size() > 0 && ring_pending[0].edge_in + 2 == observed) begin
                    if (ring_class(ring_pending[0].edge_in) == BLOCKED)
                        fail($sformatf("ring packet sampled at ring edge %0d while the port was closed came back",
                                       ring_pending[0].edge_in));
                    ring_reply_data[ring_pending[0].id] = ring_out_data;
                    ring_reply_ok[ring_pending[0].id] = 1'b1;
                    ring_reply_edge[ring_pending[0].id] = ring_pending[0].edge_in;
                    void'(ring_pending.pop_front());
                end else begin
                    fail($sformatf("ring packet with no request two cycles before: %s",
                                   packet_text(ring_out_data)));
                end
            end
            while (ring_pending.size() > 0 && ring_pending[0].edge_in + 2 <= observed) begin
                if (ring_class(ring_pending[0].edge_in) == NORMAL)
                    fail($sformatf("ring packet lost: %s", packet_text(ring_pending[0].packet)));
                ring_reply_data[ring_pending[0].id] = 48'd0;
                ring_reply_ok[ring_pending[0].id] = 1'b0;
                ring_reply_edge[ring_pending[0].id] = ring_pending[0].edge_in;
                void'(ring_pending.pop_front());
            end
        end
    end

    // Packet tasks
    task automatic ring_issue(logic [47:0] packet, output longint id);
        ring_entry_t entry;
        entry.packet = packet;
        entry.id = ring_issued;
        entry.edge_in = 0;
        id = ring_issued;
        ring_issued = ring_issued + 1;
        ring_queue.push_back(entry);
    endtask

    task automatic ring_wait(longint id, output bit ok, output logic [47:0] reply, output longint sampled);
        int waited;
        waited = 0;
        while (!ring_reply_ok.exists(id) && waited < 64) begin
            @(negedge ring_clk);
            waited = waited + 1;
        end
        if (!ring_reply_ok.exists(id)) begin
            fail("ring master time-out");
            ok = 1'b0;
            reply = 48'd0;
            sampled = 0;
            return;
        end
        ok = ring_reply_ok[id];
        reply = ring_reply_data[id];
        sampled = ring_reply_edge[id];
        ring_reply_ok.delete(id);
        ring_reply_data.delete(id);
        ring_reply_edge.delete(id);
    endtask

    task automatic ring_transfer(logic [47:0] packet, output bit ok, output logic [47:0] reply);
        longint id;
        longint sampled;
        ring_issue(packet, id);
        ring_wait(id, ok, reply, sampled);
    endtask

    // Send one packet and compare the whole returned beat
    task automatic ring_expect(string what, logic [47:0] packet, logic [47:0] expected,
                               logic [47:0] mask = 48'hFFFF_FFFF_FFFF);
        bit ok;
        logic [47:0] reply;
        ring_transfer(packet, ok, reply);
        if (!ok)
            fail($sformatf("%s: packet did not return", what));
        else if ((reply & mask) != (expected & mask))
            fail($sformatf("%s: returned %s, expected %s", what, packet_text(reply), packet_text(expected)));
    endtask

    // Register access at hop 0
    task automatic reg_write(logic [7:0] address, logic [31:0] data);
        ring_expect($sformatf("write %02h", address), ring_packet(0, 0, 0, 0, 1, address, data),
                    ring_packet(1, 0, 0, 0, 1, address, data));
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] data);
        bit ok;
        logic [47:0] reply;
        ring_transfer(ring_packet(0, 0, 0, 0, 0, address, 32'h0), ok, reply);
        data = reply[31:0];
        if (!ok)
            fail($sformatf("read %02h: packet did not return", address));
        else if (reply[47:32] != {1'b1, 1'b0, 4'd0, 1'b0, 1'b0, address})
            fail($sformatf("read %02h: returned %s", address, packet_text(reply)));
    endtask

    task automatic reg_expect(logic [7:0] address, logic [31:0] expected);
        logic [31:0] value;
        reg_read(address, value);
        if (value != expected)
            fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
    endtask

    // Send writes back to back and check each reply
    task automatic reg_write_burst(logic [7:0] addresses[$], logic [31:0] values[$]);
        longint ids[$];
        for (int k = 0; k < addresses.size(); k++) begin
            longint id;
            ring_issue(ring_packet(0, 0, 0, 0, 1, addresses[k], values[k]), id);
            ids.push_back(id);
        end
        for (int k = 0; k < ids.size(); k++) begin
            bit ok;
            logic [47:0] reply;
            longint sampled;
            ring_wait(ids[k], ok, reply, sampled);
            if (!ok || reply != ring_packet(1, 0, 0, 0, 1, addresses[k], values[k]))
                fail($sformatf("burst write %02h: returned %s", addresses[k], packet_text(reply)));
        end
    endtask

    // Working bank from a case configuration
    task automatic write_config(int index);
        logic [7:0] addresses[$];
        logic [31:0] values[$];
        for (int slot = 0; slot < 18; slot++) begin
            addresses.push_back(slot_address(slot));
            values.push_back(config_word(index, slot));
        end
        reg_write_burst(addresses, values);
    endtask

    task automatic write_slot(int index, int slot);
        reg_write(slot_address(slot), config_word(index, slot));
    endtask

    // Commit and wait until the node has made its copy
    task automatic commit(logic [7:0] tag, logic [3:0] group = 4'd0);
        logic [31:0] value;
        int polls;
        reg_write(COMMIT, {20'd0, group, tag});
        polls = 0;
        value = 32'h100;
        while (value[8] && polls < 200) begin
            reg_read(COMMIT, value);
            polls = polls + 1;
        end
        if (value[8])
            fail($sformatf("commit %02h still pending after %0d reads", tag, polls));
        if (value[7:0] != tag)
            fail($sformatf("COMMIT reads tag %02h after a commit of %02h", value[7:0], tag));
    endtask

    // Wait until the engine reports the tag as loaded
    task automatic wait_loaded(logic [7:0] tag, int limit = 300);
        logic [31:0] value;
        int polls;
        polls = 0;
        value = 32'h0;
        while (!(value[24] && value[23:16] == tag) && polls < limit) begin
            reg_read(STATUS, value);
            polls = polls + 1;
        end
        if (!(value[24] && value[23:16] == tag))
            fail($sformatf("STATUS %08h never showed tag %02h loaded", value, tag));
    endtask

    task automatic commit_and_load(int index);
        commit(config_tag(index));
        wait_loaded(config_tag(index));
    endtask

    // A free group can gather its flags in fewer frame-end flits than the model, so the count in
    // ERRORS[31:16] of frames ended with an error is taken within the least and greatest count
    // that the groups' allowed outcomes give (bits 31:16 and 63:48 of an entry with bit 40 set)
    function automatic bit register_matches(logic [31:0] value, logic [63:0] entry);
        if (!entry[40])
            return value == entry[31:0];
        return value[15:0] == entry[15:0] && value[31:16] >= entry[31:16] && value[31:16] <= entry[63:48];
    endfunction

    function automatic string register_text(logic [63:0] entry);
        if (!entry[40])
            return $sformatf("%08h", entry[31:0]);
        return $sformatf("%04h with a count from %0d to %0d", entry[15:0], entry[31:16], entry[63:48]);
    endfunction

    // Compare a register with the next value of the case, polling the status words
    task automatic check_register();
        logic [63:0] entry;
        logic [7:0] address;
        logic [31:0] value;
        logic [31:0] again;
        int polls;
        if (register_next >= register_total) begin
            fail("no register value left in the case");
            return;
        end
        entry = register_mem[register_next + 1];
        address = entry[39:32];
        register_next = register_next + 1;
        polls = 0;
        reg_read(address, value);
        while (!register_matches(value, entry) && (address == STATUS || address == ERRORS || address == OVERFLOW)
               && polls < 60) begin
            reg_read(address, value);
            polls = polls + 1;
        end

        // read a ranged count once more, so that a value still climbing is not taken
        if (entry[40] && register_matches(value, entry)) begin
            reg_read(address, again);
            if (again != value)
                fail($sformatf("register %02h reads %08h, then %08h", address, value, again));
        end
        if (!register_matches(value, entry))
            fail($sformatf("register %02h reads %08h, the model gives %s", address, value, register_text(entry)));
        else if (entry[40])
            note($sformatf("register %02h reads %08h, the model gives %s, and the free groups' flits move its count by %0d",
                           address, value, register_text(entry), free_flit_shift));
        else
            note($sformatf("register %02h reads %08h", address, value));
    endtask
