// Runs

    // Sustained workload at HBMIN with chain traffic
    task automatic run_workload();
        west_mode = 1;
        west_density = 96;
        write_config(0);
        commit_and_load(0);
        note($sformatf("frame of %0d x %0d at HBMIN", frame_width(0), frame_height(0)));
        drive_frame(0);
        wait_frame_flits(0);
        check_register();
        check_register();
        check_register();
        if (line_period_min != line_period_max || line_period_max != frame_width(0) + frame_hblank(0))
            fail($sformatf("bench: line period from %0d to %0d", line_period_min, line_period_max));
        figures_wanted = 1'b1;
    endtask

    // A new configuration every frame at VBMIN, then commits around a ring reset
    task automatic run_config();
        logic [31:0] value;
        west_mode = 1;
        write_config(0);
        commit_and_load(0);
        fork
            drive_frames(0, frame_total - 1);
        join_none

        // commit the next frame's bank during each frame
        for (int index = 0; index < 5; index++) begin
            wait_line(index, 0);
            wait_loaded(config_tag(index));
            write_config(index + 1);
            commit(config_tag(index + 1));
            if (frame_done[index])
                fail($sformatf("bench: commit %0d ended after the last pixel of frame %0d", index + 1, index));
            note($sformatf("configuration %0d committed during frame %0d line %0d", index + 1, index,
                           drive_line));
        end
        wait_line(5, 0);
        wait_loaded(config_tag(5));

        // after a ring reset no snapshot is held, so the engine keeps asking
        wait_frame_flits(5);
        wait_ring_cycles(30);
        @(negedge ring_clk);
        ring_reset_pulse(4);
        wait_ring_cycles(4);
        reg_expect(COMMIT, 32'h0);
        reg_expect(STATUS, 32'h0);
        write_config(6);
        wait_frame_flits(6);
        if (drive_index != 7 || drive_line > 8)
            fail($sformatf("bench: frame 6 ended late, frame %0d line %0d", drive_index, drive_line));
        commit(config_tag(6));
        wait_loaded(config_tag(6));
        if (drive_index != 7 || drive_line >= 16)
            fail($sformatf("bench: tag %02h loaded at frame %0d line %0d, after the first cell could finish",
                           config_tag(6), drive_index, drive_line));
        note($sformatf("configuration 6 loaded in frame 7 line %0d", drive_line));

        // a commit after the first cell of frame 8 waits for its end
        @(negedge ring_clk);
        ring_reset_pulse(4);
        wait_ring_cycles(4);
        write_config(7);
        wait_line(8, 22);
        commit(config_tag(7));
        reg_read(STATUS, value);
        if (value[23:16] != config_tag(6) || !value[24])
            fail($sformatf("STATUS %08h after a commit in mid-frame, tag %02h expected", value, config_tag(6)));
        wait_line(8, 30);
        reg_read(STATUS, value);
        if (value[23:16] != config_tag(6))
            fail($sformatf("STATUS %08h: the engine took the late commit inside frame 8", value));
        if (frame_done[8])
            fail("bench: late commit ended after the last pixel of frame 8");

        // texture floor at the texture sum of every cell, then one above it
        for (int index = frame_total - 3; index < frame_total - 1; index++) begin
            wait_line(index, 0);
            wait_loaded(config_tag(index - 2));
            write_config(index - 1);
            commit(config_tag(index - 1));
            if (frame_done[index])
                fail($sformatf("bench: commit %0d ended after the last pixel of frame %0d", index - 1, index));
        end
        wait_frame_flits(frame_total - 1);
        check_register();
        check_register();
    endtask

    // Rectangle halves around frame ends, with and without commit
    task automatic run_rect();
        logic [31:0] value;
        west_mode = 1;
        write_config(0);
        commit_and_load(0);
        fork
            drive_frames(0, frame_total - 1);
        join_none

        // column half before the end of frame 0 without a commit: frame 1 keeps the old bank
        wait_line(0, 8);
        write_slot(1, 6);

        // row half after the end, then commit: frame 2 takes both
        wait_frame_flits(0);
        wait_ring_cycles(30);
        write_slot(2, 7);
        commit(config_tag(2));
        if (frame_done[1])
            fail("bench: commit 2 ended after the last pixel of frame 1");

        // column half with a commit before the end of frame 2: frame 3 takes it with the old row half
        wait_frame_flits(1);
        wait_loaded(config_tag(2));
        write_slot(3, 12);
        commit(config_tag(3));
        if (frame_done[2])
            fail("bench: commit 3 ended after the last pixel of frame 2");

        // row half and commit, then a write that must not join the snapshot
        wait_frame_flits(2);
        wait_loaded(config_tag(3));
        write_slot(4, 13);
        commit(config_tag(4));
        write_slot(5, 12);
        if (frame_done[3])
            fail("bench: commit 4 ended after the last pixel of frame 3");

        // two commits before one load: the second tag with every write
        wait_frame_flits(3);
        wait_loaded(config_tag(4));
        write_slot(6, 1);
        commit(config_tag(6));
        write_slot(7, 0);
        commit(config_tag(7));
        if (frame_done[4])
            fail("bench: commit 7 ended after the last pixel of frame 4");
        wait_frame_flits(4);
        wait_loaded(config_tag(7));
        wait_frame_flits(frame_total - 1);
        reg_read(COMMIT, value);
        if (value[7:0] != config_tag(7) || value[8])
            fail($sformatf("COMMIT reads %08h", value));
        check_register();
    endtask

    // Ring packets, errors, broadcast and group commit
    task automatic run_ring();
        logic [31:0] value;
        logic [7:0] unknown[$] = '{8'h07, 8'h08, 8'h0F, 8'h20, 8'h21, 8'h80, 8'hFF};
        logic [7:0] addresses[$];
        logic [31:0] masks[$];
        longint ids[$];
        logic [47:0] expected[$];

        // reset values
        note("reset values");
        for (int address = 0; address < 7; address++)
            reg_expect(8'(address), 32'h0);
        for (int address = 16; address < 32; address++)
            reg_expect(8'(address), 32'h0);

        // unknown addresses and read-only registers
        note("unknown addresses and read-only registers");
        foreach (unknown[k]) begin
            ring_expect($sformatf("read of unknown %02h", unknown[k]),
                        ring_packet(0, 0, 0, 0, 0, unknown[k], 32'h1234_5678),
                        ring_packet(1, 1, 0, 0, 0, unknown[k], 32'h0), 48'hFFFF_0000_0000);
            ring_expect($sformatf("write of unknown %02h", unknown[k]),
                        ring_packet(0, 0, 0, 0, 1, unknown[k], 32'hFFFF_FFFF),
                        ring_packet(1, 1, 0, 0, 1, unknown[k], 32'hFFFF_FFFF));
        end
        for (int address = 4; address < 7; address++) begin
            ring_expect($sformatf("write of read-only %02h", address),
                        ring_packet(0, 0, 0, 0, 1, 8'(address), 32'hFFFF_FFFF),
                        ring_packet(1, 1, 0, 0, 1, 8'(address), 32'hFFFF_FFFF));
            reg_expect(8'(address), 32'h0);
        end

        // implemented bits of every writable register
        note("register masks");
        addresses = '{CTRL, CONF, GROUP};
        masks = '{32'h0000_0031, 32'hFFFF_0FFF, 32'h0000_000F};
        for (int k = 0; k < 8; k++) begin
            addresses.push_back(RECT + 8'(2 * k));
            masks.push_back(32'h8000_FFFF);
            addresses.push_back(RECT + 8'(2 * k + 1));
            masks.push_back(32'h01FF_01FF);
        end
        foreach (addresses[k]) begin
            reg_write(addresses[k], 32'hFFFF_FFFF);
            reg_expect(addresses[k], masks[k]);
            reg_write(addresses[k], 32'h5A5A_A5A5 ^ (32'h0101_0101 * k));
            reg_expect(addresses[k], (32'h5A5A_A5A5 ^ (32'h0101_0101 * k)) & masks[k]);
        end
        reg_expect(COMMIT, 32'h0);
        reg_write(CTRL, 32'h0000_0020);

        // hop counts: packets for other copies pass with hop one lower and change nothing
        note("hop counts");
        ring_expect("read at hop 1", ring_packet(0, 0, 1, 0, 0, CTRL, 32'hDEAD_BEEF),
                    ring_packet(0, 0, 0, 0, 0, CTRL, 32'hDEAD_BEEF));
        ring_expect("write at hop 1", ring_packet(0, 0, 1, 0, 1, CTRL, 32'h0000_0011),
                    ring_packet(0, 0, 0, 0, 1, CTRL, 32'h0000_0011));
        ring_expect("write at hop 5, past the last copy", ring_packet(0, 0, 5, 0, 1, CTRL, 32'h0000_0031),
                    ring_packet(0, 0, 4, 0, 1, CTRL, 32'h0000_0031));
        ring_expect("read at hop 15", ring_packet(0, 1, 15, 0, 0, GROUP, 32'h0BAD_CAFE),
                    ring_packet(0, 1, 14, 0, 0, GROUP, 32'h0BAD_CAFE));
        ring_expect("served write at hop 0", ring_packet(1, 0, 0, 0, 1, CTRL, 32'h0000_0001),
                    ring_packet(1, 0, 15, 0, 1, CTRL, 32'h0000_0001));
        ring_expect("served read at hop 0 with error", ring_packet(1, 1, 0, 0, 0, CONF, 32'h1357_9BDF),
                    ring_packet(1, 1, 15, 0, 0, CONF, 32'h1357_9BDF));
        ring_expect("served read at hop 3", ring_packet(1, 0, 3, 0, 0, CONF, 32'h2468_ACE0),
                    ring_packet(1, 0, 2, 0, 0, CONF, 32'h2468_ACE0));
        reg_expect(CTRL, 32'h0000_0020);

        // broadcast
        note("broadcast");
        ring_expect("broadcast write", ring_packet(0, 0, 7, 1, 1, GROUP, 32'h0000_0005),
                    ring_packet(1, 0, 7, 1, 1, GROUP, 32'h0000_0005));
        reg_expect(GROUP, 32'h5);
        ring_expect("broadcast write already served", ring_packet(1, 0, 2, 1, 1, CONF, 32'h0003_0210),
                    ring_packet(1, 0, 2, 1, 1, CONF, 32'h0003_0210));
        reg_expect(CONF, 32'h0003_0210);
        ring_expect("broadcast write to STATUS", ring_packet(0, 0, 1, 1, 1, STATUS, 32'h0000_00FF),
                    ring_packet(1, 1, 1, 1, 1, STATUS, 32'h0000_00FF));
        ring_expect("broadcast write to unknown", ring_packet(0, 0, 0, 1, 1, 8'h30, 32'h0000_00FF),
                    ring_packet(1, 1, 0, 1, 1, 8'h30, 32'h0000_00FF));
        ring_expect("broadcast read", ring_packet(0, 0, 4, 1, 0, CTRL, 32'h7777_7777),
                    ring_packet(0, 1, 4, 1, 0, CTRL, 32'h0), 48'hFFFF_0000_0000);
        reg_expect(STATUS, 32'h0);

        // group commit: only a node of the packet's group acts
        note("group commit");
        write_config(0);
        ring_expect("broadcast commit of group 3", ring_packet(0, 0, 0, 1, 1, COMMIT, 32'h0000_0331),
                    ring_packet(0, 0, 0, 1, 1, COMMIT, 32'h0000_0331));
        reg_expect(COMMIT, 32'h0);
        reg_write(GROUP, 32'h0);
        ring_expect("broadcast commit of group 0", ring_packet(0, 0, 0, 1, 1, COMMIT, 32'h0000_0032),
                    ring_packet(0, 0, 0, 1, 1, COMMIT, 32'h0000_0032));
        reg_expect(COMMIT, 32'h0);
        wait_ring_cycles(40);
        reg_expect(STATUS, 32'h0);
        reg_write(GROUP, 32'h5);
        ring_expect("broadcast commit of group 5", ring_packet(0, 0, 9, 1, 1, COMMIT, {20'h0, 4'h5, config_tag(0)}),
                    ring_packet(1, 0, 9, 1, 1, COMMIT, {20'h0, 4'h5, config_tag(0)}));
        value = 32'h100;
        for (int polls = 0; polls < 100 && value[8]; polls++)
            reg_read(COMMIT, value);
        if (value[8:0] != {1'b0, config_tag(0)})
            fail($sformatf("COMMIT reads %08h after the group commit", value));
        wait_loaded(config_tag(0));
        drive_frame(0);
        wait_frame_flits(0);
        check_register();

        // an addressed commit acts whatever its group field
        note("addressed commit");
        wait_ring_cycles(40);
        write_config(1);
        commit(config_tag(1), 4'h9);
        drive_frame(1);
        wait_frame_flits(1);
        drive_frame(2);
        wait_frame_flits(2);
        check_register();
        check_register();

        // packets back to back
        note("packets back to back");
        expected = '{ring_packet(1, 0, 0, 0, 0, CTRL, config_word(1, 0) & 32'h31),
                     ring_packet(1, 0, 0, 0, 0, GROUP, 32'h5),
                     ring_packet(0, 0, 0, 0, 0, CONF, 32'h1111_1111),
                     ring_packet(1, 0, 6, 1, 1, GROUP, 32'h6),
                     ring_packet(1, 0, 3, 0, 1, CTRL, 32'h0),
                     ring_packet(1, 1, 0, 0, 0, 8'h40, 32'h0),
                     ring_packet(1, 0, 0, 0, 0, GROUP, 32'h6),
                     ring_packet(1, 0, 0, 0, 0, COMMIT, {24'h0, config_tag(1)})};
        begin
            logic [47:0] packets[$] = '{ring_packet(0, 0, 0, 0, 0, CTRL, 32'h0),
                                        ring_packet(0, 0, 0, 0, 0, GROUP, 32'h0),
                                        ring_packet(0, 0, 1, 0, 0, CONF, 32'h1111_1111),
                                        ring_packet(0, 0, 6, 1, 1, GROUP, 32'h6),
                                        ring_packet(1, 0, 4, 0, 1, CTRL, 32'h0),
                                        ring_packet(0, 0, 0, 0, 0, 8'h40, 32'h0),
                                        ring_packet(0, 0, 0, 0, 0, GROUP, 32'h0),
                                        ring_packet(0, 0, 0, 0, 0, COMMIT, 32'h0)};
            longint first_edge;
            foreach (packets[k]) begin
                longint id;
                ring_issue(packets[k], id);
                ids.push_back(id);
            end
            foreach (ids[k]) begin
                bit ok;
                logic [47:0] reply;
                longint sampled;
                logic [47:0] mask;
                ring_wait(ids[k], ok, reply, sampled);
                if (k == 0)
                    first_edge = sampled;
                mask = k == 5 ? 48'hFFFF_0000_0000 : k == 7 ? 48'hFFFF_FFFF_FDFF : 48'hFFFF_FFFF_FFFF;
                if (sampled != first_edge + k)
                    fail($sformatf("burst packet %0d sent at ring edge %0d, not back to back", k, sampled));
                if (!ok || (reply & mask) != (expected[k] & mask))
                    fail($sformatf("burst packet %0d returned %s, expected %s", k, packet_text(reply),
                                   packet_text(expected[k])));
            end
        end
    endtask

    // Pulse one reset while packets go out every ring cycle, and check which come back
    task automatic ring_reset_traffic(bit with_core_and_chain, logic [31:0] value_before, output longint opened);
        longint ids[$];
        longint first_open;
        first_open = 0;
        @(negedge ring_clk);
        for (int k = 0; k < 16; k++) begin
            longint id;
            ring_issue(ring_packet(0, 0, 0, 0, 0, CTRL, 32'h0), id);
            ids.push_back(id);
        end
        wait_ring_cycles(3);
        if (with_core_and_chain) begin
            @(negedge core_clk);
            fork
                ring_reset_pulse(4);
                core_reset_pulse(4);
                chain_reset_pulse(4);
            join
        end else begin
            ring_reset_pulse(4);
        end
        foreach (ids[k]) begin
            bit ok;
            logic [47:0] reply;
            longint sampled;
            ring_wait(ids[k], ok, reply, sampled);
            if (ok && ring_class(sampled) == NORMAL && sampled > ring_fall[$] && first_open == 0)
                first_open = sampled;
            if (ok && reply[47:32] != {1'b1, 1'b0, 4'd0, 1'b0, 1'b0, CTRL})
                fail($sformatf("packet around the ring reset returned %s", packet_text(reply)));
            if (ok && ring_class(sampled) == NORMAL
                && reply[31:0] != (sampled < ring_fall[$] ? value_before : 32'h0))
                fail($sformatf("CTRL read at ring edge %0d around the ring reset gives %08h", sampled,
                               reply[31:0]));
        end
        if (first_open != ring_rise[$] + 3)
            fail($sformatf("first packet taken after the ring reset was sampled at ring edge %0d, not %0d",
                           first_open, ring_rise[$] + 3));
        opened = first_open;
    endtask

    // Each reset alone and all together, at the minimum length and in mid-traffic
    task automatic run_reset();
        longint opened;
        west_mode = 1;
        write_config(0);
        commit_and_load(0);

        // core reset in mid-traffic while flits pass through
        note("core reset in mid-traffic");
        drive_frame(0);
        wait_frame_flits(0);
        fork
            drive_frame(1);
        join_none
        begin
            int pulses;
            pulses = core_pulses;
            wait_line(1, 17);
            west_mode = 2;
            while (core_pulses == pulses)
                @(negedge core_clk);
        end
        wait_cycles(4);
        close_frame(1);
        west_mode = 1;
        check_register();
        wait_pixels_done(1);
        wait_cycles(frame_vblank(1) + 2);
        drive_frame(2);
        wait_frame_flits(2);

        // core reset alone: a frame one edge before the port opens is not taken
        note("core reset alone, first accepting edge");
        wait_cycles(200);
        @(negedge core_clk);
        core_reset_pulse(4);
        drive_frame(3, core_rise + 2);
        if (frame_first_edge[3] != core_rise + 2)
            fail($sformatf("bench: frame 3 started at edge %0d", frame_first_edge[3]));
        wait_cycles(1500);
        @(negedge core_clk);
        core_reset_pulse(4);
        drive_frame(4, core_rise + 3);
        if (frame_first_edge[4] != core_rise + 3)
            fail($sformatf("bench: frame 4 started at edge %0d", frame_first_edge[4]));
        wait_frame_flits(4);

        // chain reset alone while local flits wait in the FIFO
        note("chain reset alone");
        fork
            drive_frame(5);
        join_none
        wait_line(5, 17);
        west_mode = 2;
        wait_line(5, 20);
        @(negedge core_clk);
        chain_reset_pulse(4);
        wait_line(5, 22);
        west_mode = 1;
        wait_frame_flits(5);

        // ring reset alone: the banks clear and the engine goes on
        note("ring reset alone");
        wait_cycles(300);
        ring_reset_traffic(1'b0, config_word(0, 0) & 32'h31, opened);
        for (int address = 0; address < 7; address++)
            reg_expect(8'(address), 32'h0);
        for (int address = 16; address < 32; address++)
            reg_expect(8'(address), 32'h0);
        drive_frame(6);
        wait_frame_flits(6);
        check_register();

        // every reset at once
        note("every reset together");
        wait_cycles(300);
        west_mode = 2;
        fork
            ring_reset_traffic(1'b1, 32'h0, opened);
            begin
                int pulses;
                pulses = core_pulses;
                while (core_pulses == pulses)
                    @(negedge core_clk);
                drive_frame(7, core_rise + 3);
                if (frame_first_edge[7] != core_rise + 3)
                    fail($sformatf("bench: frame 7 started at edge %0d", frame_first_edge[7]));
            end
            begin
                wait_cycles(200);
                west_mode = 1;
            end
        join
        check_register();
        write_config(1);
        commit_and_load(1);
        drive_frame(8);
        wait_frame_flits(8);
        check_register();
    endtask

    // Core reset of minimum length in each cycle of a status transfer and of a snapshot transfer
    task automatic sweep_step(int index, longint offset, logic [7:0] tag, int count_max, longint settle);
        logic [31:0] value;
        int polls;
        @(posedge ring_clk);
        @(negedge core_clk);
        fork
            drive_frame(index);
        join_none
        wait_pixels_done(index);
        while (core_edge + 1 < frame_last_edge[index] + offset)
            @(negedge core_clk);
        if (offset > settle + 1 && local_index < expect_end(index))
            fail($sformatf("frame %0d: flits missing before the reset at offset %0d", index, offset));
        core_reset_pulse(4);
        wait_cycles(4);
        close_frame(index);
        wait_pixels_done(index);

        // the mirror must settle on the new counters, showing only values that were true
        polls = 0;
        value = 32'hFFFF_FFFF;
        while (value != {7'd0, 1'b1, tag, 16'd0} && polls < 60) begin
            reg_read(STATUS, value);
            polls = polls + 1;
            if (value[31:25] != 0 || value[15:0] > count_max || (value[24] && value[23:16] != tag
                && value[23:16] != tag - 8'd1))
                fail($sformatf("offset %0d: STATUS %08h was never true", offset, value));
        end
        if (value != {7'd0, 1'b1, tag, 16'd0})
            fail($sformatf("offset %0d: STATUS stays %08h after the core reset", offset, value));
        while (drive_index == index && !frame_done[index])
            @(negedge core_clk);
    endtask

    // Core reset across a status transfer while the node holds no snapshot. Nothing changes the
    // counters after the reset, so the mirror must come back to 0 from the transfer alone.
    task automatic quiet_step(int index, longint offset, logic [31:0] previous);
        logic [31:0] value;
        logic [31:0] counted;
        int polls;
        counted = {previous[31:16], previous[15:0] + 16'd1};
        @(posedge ring_clk);
        @(negedge core_clk);
        fork
            drive_frame(index);
        join_none
        wait_pixels_done(index);
        while (core_edge + 1 < frame_last_edge[index] + offset)
            @(negedge core_clk);
        core_reset_pulse(4);
        wait_cycles(4);
        close_frame(index);
        polls = 0;
        value = 32'hFFFF_FFFF;
        while (value != 32'h0 && polls < 40) begin
            reg_read(STATUS, value);
            polls = polls + 1;
            if (value != 32'h0 && value != previous && value != counted)
                fail($sformatf("offset %0d: STATUS %08h was never true", offset, value));
        end
        if (value != 32'h0)
            fail($sformatf("offset %0d: STATUS stays %08h after a core reset with no snapshot held", offset,
                           value));
        repeat (3)
            reg_expect(STATUS, 32'h0);
        wait_driver_idle();
    endtask

    task automatic run_sweep();
        int snapshot_steps;
        int status_steps;
        int ring_steps;
        int quiet_steps;
        int index;
        int count;
        longint settle;
        status_steps = int'(frame_mem[0][63:32]);
        ring_steps = int'(frame_mem[0][95:64]);
        snapshot_steps = int'(frame_mem[0][127:96]);
        quiet_steps = int'(frame_mem[0][159:128]);
        west_mode = 0;
        write_config(0);
        commit_and_load(0);

        // measure where the frame-end flit leaves, with no reset
        note($sformatf("status transfer sweep, %0d steps", status_steps));
        @(posedge ring_clk);
        @(negedge core_clk);
        drive_frame(0);
        wait_frame_flits(0);
        settle = last_local_edge - frame_last_edge[0];
        note($sformatf("frame-end flit %0d edges after the last pixel", settle));
        for (int step = 0; step < status_steps; step++)
            sweep_step(1 + step, settle - 6 + step, config_tag(0), 2, settle);

        // ring reset across the status transfer, with a frame after it to send a change
        note($sformatf("ring reset sweep, %0d steps", ring_steps));
        index = status_steps + 1;
        count = 0;
        for (int step = 0; step < ring_steps; step++) begin
            logic [31:0] value;
            longint offset;
            offset = settle - 11 + 5 * step;
            @(posedge ring_clk);
            @(negedge core_clk);
            fork
                drive_frame(index);
            join_none
            wait_pixels_done(index);
            while (core_edge + 1 < frame_last_edge[index] + offset)
                @(negedge core_clk);
            ring_reset_pulse(4);
            wait_ring_cycles(4);
            wait_frame_flits(index);
            reg_read(STATUS, value);
            if (value != 32'h0 && value != {7'd0, 1'b1, config_tag(0), 16'(count + 1)})
                fail($sformatf("offset %0d: STATUS %08h after the ring reset", offset, value));
            wait_driver_idle();
            drive_frame(index + 1);
            wait_frame_flits(index + 1);
            count = count + 2;
            for (int polls = 0; polls < 60 && value != {7'd0, 1'b1, config_tag(0), 16'(count)}; polls++)
                reg_read(STATUS, value);
            if (value != {7'd0, 1'b1, config_tag(0), 16'(count)})
                fail($sformatf("offset %0d: STATUS stays %08h after the ring reset and a frame", offset, value));
            index = index + 2;
        end

        // core reset across the status transfer, with no snapshot left by the last ring reset
        note($sformatf("status transfer sweep with no snapshot, %0d steps", quiet_steps));
        for (int step = 0; step < quiet_steps; step++) begin
            quiet_step(index, settle - 6 + step,
                       step == 0 ? {7'd0, 1'b1, config_tag(0), 16'(count)} : 32'h0);
            index = index + 1;
        end

        // snapshot transfer: each frame loads the bank committed during it at its end
        note($sformatf("snapshot transfer sweep, %0d steps", snapshot_steps));
        // the node still holds no snapshot, so this commit loads at once
        for (int slot = 0; slot < 5; slot++)
            write_slot(1, slot);
        commit_and_load(1);
        drive_frame(index);
        wait_frame_flits(index);
        @(posedge ring_clk);
        @(negedge core_clk);
        drive_frame(index + 1);
        wait_frame_flits(index + 1);
        settle = last_local_edge - frame_last_edge[index + 1];
        note($sformatf("last flit %0d edges after the last pixel", settle));
        for (int step = 0; step < snapshot_steps; step++) begin
            for (int slot = 0; slot < 5; slot++)
                write_slot(2 + step, slot);
            commit(config_tag(2 + step));
            sweep_step(index + 2 + step, settle - 6 + step, config_tag(2 + step), count + 3, 64'h7FFF_FFFF);
        end
        drive_frame(frame_total - 1);
        wait_frame_flits(frame_total - 1);
        check_register();
    endtask

    // No configuration and a disabled engine send nothing
    task automatic run_idle();
        west_mode = 1;
        note("frame before any configuration");
        drive_frame(0);
        wait_cycles(2000);
        check_register();
        reg_expect(COMMIT, 32'h0);
        reg_expect(CTRL, 32'h0);
        write_config(0);
        commit_and_load(0);
        check_register();
        note("frames of a disabled engine");
        drive_frame(1);
        drive_frame(2);
        wait_cycles(2000);
        check_register();
        check_register();
        write_slot(1, 0);
        commit(config_tag(1));
        drive_frame(3);
        wait_loaded(config_tag(1));
        note("enabled");
        drive_frame(4);
        wait_frame_flits(4);
        check_register();
        check_register();
    endtask

    // Every protocol error and the recovery on the next frame
    task automatic run_errors();
        west_mode = 1;
        write_config(0);
        commit_and_load(0);
        for (int index = 0; index < frame_total; index++) begin
            drive_frame(index);
            note($sformatf("frame %0d sent from edge %0d to %0d", index, frame_first_edge[index],
                           frame_last_edge[index]));
            if (frame_word(index, 5)[31]) begin
                wait_frame_flits(index);
                check_register();
            end
        end
        wait_frame_flits(frame_total - 1);
        check_register();
        check_register();
    endtask

    // FIFO overflow under a western stream in every cycle
    task automatic run_overflow();
        west_mode = 1;
        write_config(0);
        commit_and_load(0);
        for (int index = 0; index < 2; index++) begin
            fork
                drive_frame(index);
            join_none
            wait_line(index, 17);
            west_mode = 2;
            if (index == 0) begin
                for (int slot = 2; slot < 18; slot++)
                    write_slot(1, slot);
                commit(config_tag(1));
                if (frame_done[0])
                    fail("bench: commit 1 ended after the last pixel of frame 0");
            end
            wait_pixels_done(index);
            wait_cycles(vbmin(frame_width(index)) + 1500);
            west_mode = 0;
            note($sformatf("western stream of frame %0d ended", index));
            wait_frame_flits(index);

            // the full FIFO drains from the first cycle the output register is free
            for (int k = 0; k < 16; k++)
                if (local_edge[expect_start(index) + k] != west_last_edge + 3 + k)
                    fail($sformatf("frame %0d: FIFO entry %0d left at edge %0d, the output was free from edge %0d",
                                   index, k, local_edge[expect_start(index) + k], west_last_edge + 2 + k));
            west_mode = 1;
            if (index == 0)
                check_register();
            wait_driver_idle();
        end
        drive_frame(2);
        wait_frame_flits(2);
        check_register();
        check_register();
        check_register();
    endtask

    // Widths one column past a word boundary, at minimum blanking
    task automatic run_width();
        west_mode = 1;
        write_config(0);
        commit_and_load(0);
        for (int index = 0; index < frame_total; index++) begin
            note($sformatf("frame %0d: %0d x %0d", index, frame_width(index), frame_height(index)));
            drive_frame(index);
        end
        wait_frame_flits(frame_total - 1);
        check_register();
    endtask

    // Write COMMIT and read it back in the following ring cycles. A read from the second on that
    // still shows pending means that the copy waited for the engine to finish its read.
    task automatic commit_burst(logic [7:0] tag, output bit waited);
        longint ids[$];
        logic [31:0] value;
        int polls;
        bit cleared;
        for (int k = 0; k < 7; k++) begin
            longint id;
            ring_issue(ring_packet(0, 0, 0, 0, k == 0, COMMIT, k == 0 ? {24'd0, tag} : 32'h0), id);
            ids.push_back(id);
        end
        waited = 1'b0;
        cleared = 1'b0;
        foreach (ids[k]) begin
            bit ok;
            logic [47:0] reply;
            longint sampled;
            ring_wait(ids[k], ok, reply, sampled);
            if (!ok || reply[47:32] != {1'b1, 1'b0, 4'd0, 1'b0, k == 0, COMMIT}) begin
                fail($sformatf("commit burst packet %0d returned %s", k, packet_text(reply)));
                continue;
            end
            if (k == 0)
                continue;
            value = reply[31:0];
            if (value[7:0] != tag || value[31:10] != 0)
                fail($sformatf("COMMIT reads %08h after a commit of %02h", value, tag));
            if (value[8] && cleared)
                fail($sformatf("COMMIT pending again in read %0d after the commit of %02h", k, tag));
            if (!value[8])
                cleared = 1'b1;
            if (value[8] && k >= 2)
                waited = 1'b1;
        end

        // the engine's read takes a few ring cycles at most
        polls = 0;
        while (value[8] && polls < 20) begin
            reg_read(COMMIT, value);
            polls = polls + 1;
        end
        if (value[9:0] != {2'b10, tag})
            fail($sformatf("COMMIT reads %08h after the commit of %02h, held snapshot expected", value, tag));
    endtask

    // Poll STATUS until it shows a frame count, and return the loaded tag
    task automatic wait_count(int count, output logic [31:0] value);
        int polls;
        polls = 0;
        value = 32'hFFFF_FFFF;
        while (value[15:0] != 16'(count) && polls < 60) begin
            reg_read(STATUS, value);
            polls = polls + 1;
        end
        if (value[15:0] != 16'(count))
            fail($sformatf("STATUS %08h never showed frame count %0d", value, count));
    endtask

    // Commit in each ring cycle around the snapshot transfer after a frame end
    task automatic run_meet();
        int steps;
        int first;
        int met;
        west_mode = 1;
        steps = int'(frame_mem[0][63:32]);
        first = int'(frame_mem[0][95:64]);
        write_config(0);
        commit_and_load(0);
        met = 0;
        note($sformatf("commit sweep, %0d steps from ring cycle %0d after the last pixel", steps, first));
        for (int step = 0; step < steps; step++) begin
            logic [31:0] value;
            bit waited;

            // commit a new tag at a later ring cycle after each frame's last pixel
            @(posedge ring_clk);
            @(negedge core_clk);
            fork
                drive_frame(2 * step);
            join_none
            wait_pixels_done(2 * step);
            wait_ring_cycles(first + step);
            commit_burst(config_tag(step + 1), waited);
            wait_driver_idle();
            wait_ring_cycles(30);
            wait_count(2 * step + 1, value);

            // a commit that waited missed this load, one that did not may have made it
            if (waited) begin
                met = met + 1;
                note($sformatf("ring cycle %0d: the commit waited, tag %02h loaded", first + step, value[23:16]));
            end
            if (value[24:16] != {1'b1, config_tag(step)}
                && (waited || value[24:16] != {1'b1, config_tag(step + 1)}))
                fail($sformatf("ring cycle %0d: STATUS %08h after a commit of %02h that %s", first + step, value,
                               config_tag(step + 1), waited ? "waited" : "was copied at once"));

            // the next frame end loads it in every case
            drive_frame(2 * step + 1);
            wait_count(2 * step + 2, value);
            wait_loaded(config_tag(step + 1));
        end
        if (met == 0)
            fail("no commit of the sweep met the engine's read of the transfer bank");
        wait_frame_flits(frame_total - 1);
        check_register();
    endtask
