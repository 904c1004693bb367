// Register ring and clock crossing testbench

`timescale 1ns/100fs

module ring_tb;

    localparam int  NODES = 2;
    localparam real CORE_HALF = 0.4545;
    localparam real RING_HALF = 5.0;

    localparam bit [7:0] CTRL = 8'h00;
    localparam bit [7:0] CONF = 8'h01;
    localparam bit [7:0] COMMIT = 8'h02;
    localparam bit [7:0] GROUP = 8'h03;
    localparam bit [7:0] STATUS = 8'h04;
    localparam bit [7:0] ERRORS = 8'h05;
    localparam bit [7:0] OVERFLOW = 8'h06;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    // Pins and engine stimulus
    reg              ring_pin_n = 1'b0;
    reg [NODES-1:0]  core_pin_n = '0;
    reg              master_valid = 1'b0;
    reg [47:0]       master_data = 48'd0;
    reg [NODES-1:0]  frame_done_in = '0;
    reg [NODES-1:0]  cell_done_in = '0;
    reg [15:0]       frame_count_in [0:NODES-1];
    reg [7:0]        error_flags_in [0:NODES-1];
    reg [15:0]       error_frames_in [0:NODES-1];
    reg              overflow_sticky_in [0:NODES-1];
    reg [15:0]       overflow_count_in [0:NODES-1];

    // Probes
    wire [NODES:0]   link_valid;
    wire [47:0]      link_data [0:NODES];
    wire [NODES-1:0] core_rst_w;
    wire [NODES-1:0] ring_rst_w;
    wire [NODES-1:0] snapshot_request_w;
    wire [NODES-1:0] snapshot_ack_w;
    wire [NODES-1:0] status_request_w;
    wire [NODES-1:0] status_ack_w;
    wire [NODES-1:0] loaded_w;
    wire [7:0]       loaded_tag_w [0:NODES-1];
    wire [310:0]     cfg_bits_w [0:NODES-1];
    wire [318:0]     transfer_bits_w [0:NODES-1];
    wire [65:0]      status_data_w [0:NODES-1];
    wire [65:0]      mirror_w [0:NODES-1];

    // ENABLE and COPY_ID of the transfer and active banks
    wire [2:0]       transfer_ctrl_w [0:NODES-1];
    wire [2:0]       cfg_ctrl_w [0:NODES-1];

    assign link_valid[0] = master_valid;
    assign link_data[0] = master_data;

    integer failures = 0;
    integer loads = 0;
    integer withdrawals = 0;
    integer captures = 0;
    bit     started = 1'b0;

    // Loop bounds held in variables, so the simulator compiles each loop body once
    int node_count = NODES;
    int run_count = 16;
    int sweep_count = 48;
    int unknown_count = 6;
    bit [7:0] unknown [0:5] = '{8'h07, 8'h08, 8'h0F, 8'h20, 8'h80, 8'hFF};

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 30)
            $display("ring: FAIL at %0t: %s", $time, message);
    endtask

    genvar c;
    generate
        for (c = 0; c < NODES; c = c + 1) begin : copy
            wire         core_rst_n;
            wire         ring_rst_n;
            wire         snapshot_request;
            wire         snapshot_ack;
            wire         transfer_enable;
            wire [1:0]   transfer_copy_id;
            wire [7:0]   transfer_gain;
            wire [3:0]   transfer_shift;
            wire [15:0]  transfer_floor;
            wire [279:0] transfer_rect;
            wire [7:0]   transfer_tag;
            wire         status_request;
            wire [65:0]  status_data;
            wire         status_ack;
            wire         cfg_enable;
            wire [1:0]   cfg_copy_id;
            wire [7:0]   cfg_gain;
            wire [3:0]   cfg_shift;
            wire [15:0]  cfg_floor;
            wire [279:0] cfg_rect;

            dpd_reset_sync u_core_reset (
                .clk      (core_clk),
                .rst_pin_n(core_pin_n[c]),
                .rst_n    (core_rst_n)
            );

            dpd_reset_sync u_ring_reset (
                .clk      (ring_clk),
                .rst_pin_n(ring_pin_n),
                .rst_n    (ring_rst_n)
            );

            dpd_ring u_ring (
                .clk             (ring_clk),
                .rst_n           (ring_rst_n),
                .scan_en         (1'b0),
                .ring_in_valid   (link_valid[c]),
                .ring_in_data    (link_data[c]),
                .ring_out_valid  (link_valid[c+1]),
                .ring_out_data   (link_data[c+1]),
                .snapshot_request(snapshot_request),
                .snapshot_ack    (snapshot_ack),
                .transfer_enable (transfer_enable),
                .transfer_copy_id(transfer_copy_id),
                .transfer_gain   (transfer_gain),
                .transfer_shift  (transfer_shift),
                .transfer_floor  (transfer_floor),
                .transfer_rect   (transfer_rect),
                .transfer_tag    (transfer_tag),
                .status_request  (status_request),
                .status_data     (status_data),
                .status_ack      (status_ack)
            );

            dpd_cdc u_cdc (
                .clk             (core_clk),
                .rst_n           (core_rst_n),
                .scan_en         (1'b0),
                .frame_done      (frame_done_in[c]),
                .cell_done       (cell_done_in[c]),
                .frame_count     (frame_count_in[c]),
                .error_flags     (error_flags_in[c]),
                .error_frames    (error_frames_in[c]),
                .overflow_sticky (overflow_sticky_in[c]),
                .overflow_count  (overflow_count_in[c]),
                .snapshot_request(snapshot_request),
                .snapshot_ack    (snapshot_ack),
                .transfer_enable (transfer_enable),
                .transfer_copy_id(transfer_copy_id),
                .transfer_gain   (transfer_gain),
                .transfer_shift  (transfer_shift),
                .transfer_floor  (transfer_floor),
                .transfer_rect   (transfer_rect),
                .transfer_tag    (transfer_tag),
                .status_request  (status_request),
                .status_data     (status_data),
                .status_ack      (status_ack),
                .cfg_enable      (cfg_enable),
                .cfg_copy_id     (cfg_copy_id),
                .cfg_gain        (cfg_gain),
                .cfg_shift       (cfg_shift),
                .cfg_floor       (cfg_floor),
                .cfg_rect        (cfg_rect)
            );

            assign core_rst_w[c] = core_rst_n;
            assign ring_rst_w[c] = ring_rst_n;
            assign snapshot_request_w[c] = snapshot_request;
            assign snapshot_ack_w[c] = snapshot_ack;
            assign status_request_w[c] = status_request;
            assign status_ack_w[c] = status_ack;
            assign loaded_w[c] = u_cdc.loaded;
            assign loaded_tag_w[c] = u_cdc.loaded_tag;
            assign cfg_bits_w[c] = {cfg_enable, cfg_copy_id, cfg_gain, cfg_shift, cfg_floor, cfg_rect};
            assign transfer_bits_w[c] = {transfer_enable, transfer_copy_id, transfer_gain, transfer_shift,
                                         transfer_floor, transfer_rect, transfer_tag};
            assign status_data_w[c] = status_data;
            assign mirror_w[c] = u_ring.status_mirror;

            assign transfer_ctrl_w[c] = {transfer_enable, transfer_copy_id};
            assign cfg_ctrl_w[c] = {cfg_enable, cfg_copy_id};

            // Check that no control level is unknown once the resets have run
            always @(negedge core_clk) begin
                if (started && $isunknown({snapshot_request, snapshot_ack, status_request, status_ack,
                                           cfg_bits_w[c], loaded_w[c], link_valid[c+1]}))
                    fail($sformatf("copy %0d: control level unknown", c));
            end

            // Check that the transfer bank changes only while the acknowledge is low
            reg [318:0] transfer_last;
            reg         ack_last = 1'b0;

            always @(negedge ring_clk) begin
                if (ack_last && transfer_bits_w[c] !== transfer_last)
                    fail($sformatf("copy %0d: transfer bank changed while the acknowledge was high", c));
                transfer_last = transfer_bits_w[c];
                ack_last = snapshot_ack;
            end

            // Check every load against the acknowledge and the cell_done rule
            bit         blocked = 1'b0;
            bit         load_pending = 1'b0;
            reg [318:0] load_value;
            reg [310:0] cfg_last;

            always @(posedge core_clk) begin
                if (!snapshot_request)
                    blocked = 1'b0;
                else if (cell_done_in[c])
                    blocked = 1'b1;
                if (u_cdc.load && core_rst_n) begin
                    if (blocked)
                        fail($sformatf("copy %0d: load after a cell_done since the request", c));
                    if (snapshot_ack !== 1'b1)
                        fail($sformatf("copy %0d: load while the node acknowledge is low", c));
                    load_pending = 1'b1;
                    load_value = transfer_bits_w[c];
                    loads = loads + 1;
                end
                if (u_cdc.withdraw)
                    withdrawals = withdrawals + 1;
            end

            always @(negedge core_clk) begin
                if (load_pending) begin
                    if ({cfg_bits_w[c], loaded_tag_w[c]} !== load_value || loaded_w[c] !== 1'b1)
                        fail($sformatf("copy %0d: active bank differs from the transfer bank after a load", c));
                    load_pending = 1'b0;
                end else if (core_rst_n && cfg_bits_w[c] !== cfg_last) begin
                    fail($sformatf("copy %0d: active bank changed without a load", c));
                end
                cfg_last = cfg_bits_w[c];
            end

            // Check that the hold register is stable when the node takes it
            realtime   hold_changed_at = 0.0;
            reg [65:0] hold_last;
            reg        request_last = 1'b0;
            bit        capture_pending = 1'b0;
            reg [65:0] capture_value;

            always @(negedge core_clk) begin
                if (status_data !== hold_last) begin
                    if (request_last)
                        fail($sformatf("copy %0d: hold register changed while the status request was high", c));
                    hold_changed_at = $realtime;
                end
                hold_last = status_data;
                request_last = status_request;
            end

            always @(posedge ring_clk) begin
                if (ring_rst_n && u_ring.status_request_seen && !status_ack) begin
                    if ($realtime - hold_changed_at < 2.0 * RING_HALF)
                        fail($sformatf("copy %0d: mirror took a hold register changed %0.3f ns before",
                                       c, $realtime - hold_changed_at));
                    capture_pending = 1'b1;
                    capture_value = status_data;
                    captures = captures + 1;
                end
            end

            always @(negedge ring_clk) begin
                if (capture_pending && u_ring.status_mirror !== capture_value)
                    fail($sformatf("copy %0d: mirror differs from the hold register it took", c));
                capture_pending = 1'b0;
            end
        end
    endgenerate

    // Working bank model
    bit [31:0]  work_ctrl [0:NODES-1];
    bit [31:0]  work_conf [0:NODES-1];
    bit [31:0]  work_column [0:NODES-1][0:7];
    bit [31:0]  work_row [0:NODES-1][0:7];
    bit [3:0]   work_group [0:NODES-1];
    bit [310:0] snapshot_bits [0:NODES-1];
    bit [7:0]   snapshot_tag [0:NODES-1];
    bit [7:0]   last_tag [0:NODES-1];
    bit         snapshot_valid [0:NODES-1];

    function automatic bit [310:0] bank_bits(input int node);
        bit [279:0] rect;
        for (int k = 0; k < 8; k = k + 1)
            rect[35*k +: 35] = {work_column[node][k][31], work_row[node][k][24:16], work_row[node][k][8:0],
                                work_column[node][k][15:0]};
        bank_bits = {work_ctrl[node][0], work_ctrl[node][5:4], work_conf[node][7:0], work_conf[node][11:8],
                     work_conf[node][31:16], rect};
    endfunction

    function automatic bit [31:0] read_mask(input bit [7:0] address);
        if (address == CTRL)
            read_mask = 32'h0000_0031;
        else if (address == CONF)
            read_mask = 32'hFFFF_0FFF;
        else if (address == GROUP)
            read_mask = 32'h0000_000F;
        else if (address[7:4] == 4'h1 && !address[0])
            read_mask = 32'h8000_FFFF;
        else
            read_mask = 32'h01FF_01FF;
    endfunction

    function automatic bit [47:0] packet(input bit served, input bit error, input bit [3:0] hop,
                                         input bit broadcast, input bit write, input bit [7:0] address,
                                         input bit [31:0] data);
        packet = {served, error, hop, broadcast, write, address, data};
    endfunction

    function automatic bit [3:0] return_hop(input int node);
        return_hop = 4'(0 - (NODES - 1 - node));
    endfunction

    // Ring master. One process carries every packet and its checks, and the tasks below
    // only hand it the request, which keeps the compiled testbench small.
    bit        master_busy = 1'b0;
    bit        master_checked;
    int        master_node;
    bit        master_write;
    bit        master_expect_error;
    bit [47:0] master_request;
    bit [47:0] master_response;

    initial forever begin
        wait (master_busy);
        @(negedge ring_clk);
        master_valid = 1'b1;
        master_data = master_request;
        @(negedge ring_clk);
        master_valid = 1'b0;
        for (int step = 1; step <= 2 * NODES; step = step + 1) begin
            @(negedge ring_clk);
            for (int node = 0; node < node_count; node = node + 1)
                if (link_valid[node+1] !== (step == 2 * node + 1))
                    fail($sformatf("node %0d: ring_out_valid %b %0d cycles after the packet arrived",
                                   node, link_valid[node+1], step));
            if (step == 2 * NODES - 1)
                master_response = link_data[NODES];
        end
        if (master_checked) begin
            if (master_response[47] !== 1'b1)
                fail($sformatf("node %0d address %h: packet not served", master_node, master_request[39:32]));
            if (master_response[46] !== master_expect_error)
                fail($sformatf("node %0d address %h write %b: error %b, expected %b", master_node,
                               master_request[39:32], master_write, master_response[46], master_expect_error));
            if (master_response[45:42] !== return_hop(master_node))
                fail($sformatf("node %0d: returned hop %0d, expected %0d", master_node, master_response[45:42],
                               return_hop(master_node)));
            if (master_response[41:32] !== master_request[41:32])
                fail($sformatf("node %0d: packet header changed", master_node));
            if ((master_write || master_expect_error) && master_response[31:0] !== master_request[31:0])
                fail($sformatf("node %0d address %h: data changed on a write or an error", master_node,
                               master_request[39:32]));
        end
        master_busy = 1'b0;
    end

    // Send one packet round the ring and check the 2-cycle latency of every node
    task automatic ring_transfer(input bit [47:0] request, output bit [47:0] response);
        master_request = request;
        master_checked = 1'b0;
        master_busy = 1'b1;
        wait (!master_busy);
        response = master_response;
    endtask

    // Send the packets of burst_requests back to back from the current falling edge
    bit [47:0] burst_requests [$];
    bit [47:0] burst_responses [$];
    bit [47:0] commit_word;

    task automatic ring_burst();
        int sent;
        burst_responses = {};
        master_valid = 1'b1;
        master_data = burst_requests[0];
        sent = 1;
        while (burst_responses.size() < burst_requests.size()) begin
            @(negedge ring_clk);
            if (link_valid[NODES])
                burst_responses.push_back(link_data[NODES]);
            master_valid = (sent < burst_requests.size());
            if (sent < burst_requests.size()) begin
                master_data = burst_requests[sent];
                sent = sent + 1;
            end
        end
        master_valid = 1'b0;
    endtask

    task automatic access(input int node, input bit write, input bit [7:0] address, input bit [31:0] data,
                          input bit expect_error, output bit [31:0] value);
        master_request = packet(1'b0, 1'b0, 4'(node), 1'b0, write, address, data);
        master_node = node;
        master_write = write;
        master_expect_error = expect_error;
        master_checked = 1'b1;
        master_busy = 1'b1;
        wait (!master_busy);
        value = master_response[31:0];
    endtask

    task automatic write_register(input int node, input bit [7:0] address, input bit [31:0] data);
        bit [31:0] unused;
        access(node, 1'b1, address, data, 1'b0, unused);
        if (address == CTRL)
            work_ctrl[node] = data & read_mask(CTRL);
        else if (address == CONF)
            work_conf[node] = data & read_mask(CONF);
        else if (address == GROUP)
            work_group[node] = data[3:0];
        else if (address == COMMIT)
            last_tag[node] = data[7:0];
        else if (address[7:4] == 4'h1 && !address[0])
            work_column[node][address[3:1]] = data & read_mask(address);
        else if (address[7:4] == 4'h1)
            work_row[node][address[3:1]] = data & read_mask(address);
    endtask

    task automatic read_register(input int node, input bit [7:0] address, output bit [31:0] value);
        access(node, 1'b0, address, 32'hDEAD_BEEF, 1'b0, value);
    endtask

    task automatic expect_register(input int node, input bit [7:0] address, input bit [31:0] expected);
        bit [31:0] value;
        read_register(node, address, value);
        if (value !== expected)
            fail($sformatf("node %0d address %h reads %h, expected %h", node, address, value, expected));
    endtask

    // Working bank registers in address order
    int bank_size = 18;

    function automatic bit [7:0] bank_address(input int index);
        bank_address = (index < 2) ? 8'(index) : 8'(8'h10 + index - 2);
    endfunction

    function automatic bit [31:0] bank_word(input int node, input int index);
        if (index == 0)
            bank_word = work_ctrl[node];
        else if (index == 1)
            bank_word = work_conf[node];
        else if (index % 2 == 0)
            bank_word = work_column[node][(index - 2) / 2];
        else
            bank_word = work_row[node][(index - 2) / 2];
    endfunction

    task automatic check_working_bank(input int node);
        expect_register(node, GROUP, {28'd0, work_group[node]});
        for (int index = 0; index < bank_size; index = index + 1)
            expect_register(node, bank_address(index), bank_word(node, index));
    endtask

    task automatic random_bank(input int node, input bit enable);
        for (int index = 0; index < bank_size; index = index + 1)
            write_register(node, bank_address(index), (index == 0) ? ($urandom() & ~32'd1 | 32'(enable)) : $urandom());
    endtask

    // Commit and wait until the node has copied the working bank
    task automatic wait_commit_taken(input int node, input bit [7:0] tag);
        bit [31:0] value;
        int polls = 0;
        do begin
            read_register(node, COMMIT, value);
            polls = polls + 1;
        end while (value[8] && polls < 50);
        if (value !== {22'd0, 1'b1, 1'b0, tag})
            fail($sformatf("node %0d: COMMIT reads %h after the commit of tag %h", node, value, tag));
        snapshot_bits[node] = bank_bits(node);
        snapshot_tag[node] = tag;
        snapshot_valid[node] = 1'b1;
    endtask

    task automatic commit(input int node, input bit [7:0] tag);
        write_register(node, COMMIT, {20'd0, 4'hA, tag});
        wait_commit_taken(node, tag);
    endtask

    // Engine events
    task automatic pulse_frame_done(input int node);
        @(negedge core_clk);
        frame_done_in[node] = 1'b1;
        @(negedge core_clk);
        frame_done_in[node] = 1'b0;
    endtask

    task automatic pulse_cell_done(input int node);
        @(negedge core_clk);
        cell_done_in[node] = 1'b1;
        @(negedge core_clk);
        cell_done_in[node] = 1'b0;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic ring_cycles(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    task automatic wait_loaded(input int node, input bit [7:0] tag, input string phase);
        int cycles = 0;
        while (!(loaded_w[node] && loaded_tag_w[node] == tag) && cycles < 4000) begin
            @(negedge core_clk);
            cycles = cycles + 1;
        end
        if (cycles >= 4000)
            fail($sformatf("%s: copy %0d never loaded tag %h", phase, node, tag));
        else if (cfg_bits_w[node] !== snapshot_bits[node])
            fail($sformatf("%s: copy %0d active bank differs from the committed bank", phase, node));
    endtask

    task automatic wait_snapshot_quiet(input int node);
        int quiet = 0;
        while (quiet < 4) begin
            @(negedge ring_clk);
            quiet = snapshot_ack_w[node] ? 0 : quiet + 1;
        end
    endtask

    task automatic expect_not_loaded(input int node, input bit [7:0] tag, input string phase);
        ring_cycles(30);
        if (loaded_tag_w[node] == tag)
            fail($sformatf("%s: copy %0d loaded tag %h", phase, node, tag));
    endtask

    // Compare ENABLE and COPY_ID of each bank with a CTRL word
    task automatic expect_transfer_ctrl(input int node, input bit [31:0] ctrl, input string phase);
        if (transfer_ctrl_w[node][2] !== ctrl[0])
            fail($sformatf("%s: node %0d transfer_enable %b, expected %b", phase, node,
                           transfer_ctrl_w[node][2], ctrl[0]));
        if (transfer_ctrl_w[node][1:0] !== ctrl[5:4])
            fail($sformatf("%s: node %0d transfer_copy_id %0d, expected %0d", phase, node,
                           transfer_ctrl_w[node][1:0], ctrl[5:4]));
    endtask

    task automatic expect_active_ctrl(input int node, input bit [31:0] ctrl, input string phase);
        if (cfg_ctrl_w[node][2] !== ctrl[0])
            fail($sformatf("%s: copy %0d cfg_enable %b, expected %b", phase, node, cfg_ctrl_w[node][2], ctrl[0]));
        if (cfg_ctrl_w[node][1:0] !== ctrl[5:4])
            fail($sformatf("%s: copy %0d cfg_copy_id %0d, expected %0d", phase, node, cfg_ctrl_w[node][1:0],
                           ctrl[5:4]));
    endtask

    // Status words the mirror must show once the engine is quiet
    function automatic bit [65:0] live_status(input int node);
        live_status = {overflow_count_in[node], error_frames_in[node], error_flags_in[node],
                       overflow_sticky_in[node], loaded_w[node], loaded_tag_w[node], frame_count_in[node]};
    endfunction

    task automatic check_status_reads(input int node, input bit [65:0] expected);
        expect_register(node, STATUS, {6'd0, expected[25:0]});
        expect_register(node, ERRORS, {expected[49:34], 8'd0, expected[33:26]});
        expect_register(node, OVERFLOW, {16'd0, expected[65:50]});
    endtask

    task automatic settle_status(input int node, input string phase);
        int quiet = 0;
        int cycles = 0;
        while (quiet < 40 && cycles < 4000) begin
            @(negedge core_clk);
            cycles = cycles + 1;
            if (!status_request_w[node] && !status_ack_w[node] && status_data_w[node] == live_status(node)
                && mirror_w[node] == live_status(node))
                quiet = quiet + 1;
            else
                quiet = 0;
        end
        if (cycles >= 4000)
            fail($sformatf("%s: copy %0d status mirror never settled", phase, node));
        check_status_reads(node, live_status(node));
    endtask

    task automatic bump_status(input int node);
        @(negedge core_clk);
        frame_count_in[node] = frame_count_in[node] + 16'd1;
        case ($urandom_range(3))
            0: error_flags_in[node] = error_flags_in[node] | 8'(1 << $urandom_range(7));
            1: error_frames_in[node] = error_frames_in[node] + 16'd1;
            2: begin
                overflow_sticky_in[node] = 1'b1;
                overflow_count_in[node] = overflow_count_in[node] + 16'd3;
            end
            default: ;
        endcase
    endtask

    task automatic clear_engine(input int node);
        frame_count_in[node] = 16'd0;
        error_flags_in[node] = 8'd0;
        error_frames_in[node] = 16'd0;
        overflow_sticky_in[node] = 1'b0;
        overflow_count_in[node] = 16'd0;
    endtask

    task automatic clear_node_model(input int node);
        work_ctrl[node] = 0;
        work_conf[node] = 0;
        work_group[node] = 0;
        last_tag[node] = 0;
        snapshot_valid[node] = 1'b0;
        for (int k = 0; k < 8; k = k + 1) begin
            work_column[node][k] = 0;
            work_row[node][k] = 0;
        end
    endtask

    // Pin resets of exactly four cycles of their own clock
    task automatic core_reset_pulse(input int node);
        core_pin_n[node] = 1'b0;
        clear_engine(node);
        repeat (4) @(posedge core_clk);
        #(CORE_HALF);
        core_pin_n[node] = 1'b1;
    endtask

    task automatic ring_reset_pulse();
        ring_pin_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #(RING_HALF);
        ring_pin_n = 1'b1;
        for (int node = 0; node < node_count; node = node + 1)
            clear_node_model(node);
    endtask

    // Reopening edge after a ring reset
    task automatic reopen_check();
        bit seen = 1'b0;
        @(negedge ring_clk);
        ring_pin_n = 1'b0;
        ring_cycles(5);
        ring_pin_n = 1'b1;
        for (int k = 1; k <= 8; k = k + 1) begin
            master_valid = 1'b1;
            master_data = packet(1'b0, 1'b0, 4'hF, 1'b0, 1'b0, CTRL, 32'(k));
            @(negedge ring_clk);
            if (k <= 4 && link_valid[1])
                fail($sformatf("ring_out_valid high after edge %0d after the ring reset", k));
            if (link_valid[1] && link_data[1][31:0] == 32'd4)
                seen = 1'b1;
            if (link_valid[1] && link_data[1][31:0] == 32'd3)
                fail("packet sampled at the third edge after the ring reset was taken");
        end
        master_valid = 1'b0;
        if (!seen)
            fail("packet sampled at the fourth edge after the ring reset was not taken");
        ring_cycles(6);
        for (int node = 0; node < node_count; node = node + 1)
            clear_node_model(node);
    endtask

    // Wait for a handshake phase at a core edge; phase 0 request only, 1 both, 2 acknowledge only, 3 idle
    task automatic wait_phase(input int node, input bit status, input int phase, output bit found);
        bit request;
        bit ack;
        found = 1'b0;
        for (int cycles = 0; cycles < 3000 && !found; cycles = cycles + 1) begin
            @(negedge core_clk);
            request = status ? status_request_w[node] : snapshot_request_w[node];
            ack = status ? status_ack_w[node] : snapshot_ack_w[node];
            found = (phase == 0 && request && !ack) || (phase == 1 && request && ack)
                    || (phase == 2 && !request && ack) || (phase == 3 && !request && !ack);
        end
    endtask

    task automatic reset_in_phase(input bit ring_side, input bit status, input int phase);
        bit found;
        bit [7:0] tag;
        string name;
        if (status)
            name = $sformatf("%s reset in the status handshake, phase %0d", ring_side ? "ring" : "core", phase);
        else
            name = $sformatf("%s reset in the snapshot handshake, phase %0d", ring_side ? "ring" : "core", phase);
        $display("ring: %s", name);

        // Start a transfer
        if (!snapshot_valid[0]) begin
            random_bank(0, 1'b1);
            tag = last_tag[0] + 8'd1;
            commit(0, tag);
        end
        if (status)
            bump_status(0);
        else
            pulse_frame_done(0);
        wait_phase(0, status, phase, found);
        if (!found) begin
            fail($sformatf("%s: phase not reached", name));
            return;
        end
        if (ring_side)
            ring_reset_pulse();
        else
            core_reset_pulse(0);
        ring_cycles(8);

        // Recover
        if (ring_side) begin
            expect_register(0, COMMIT, 32'd0);
            check_working_bank(0);
            random_bank(0, 1'b1);
            tag = loaded_tag_w[0] + 8'd7;
            commit(0, tag);
            pulse_cell_done(0);
            pulse_frame_done(0);
            wait_loaded(0, tag, name);
            bump_status(0);
        end else begin
            wait_loaded(0, snapshot_tag[0], name);
        end
        settle_status(0, name);
    endtask

    initial begin
        for (int node = 0; node < node_count; node = node + 1) begin
            clear_engine(node);
            clear_node_model(node);
        end

        $display("ring: reset from power-up");
        ring_cycles(6);
        core_pin_n = '1;
        @(negedge ring_clk);
        ring_pin_n = 1'b1;
        ring_cycles(6);
        started = 1'b1;
        for (int node = 0; node < node_count; node = node + 1) begin
            if (cfg_bits_w[node] !== '0 || loaded_w[node] !== 1'b0)
                fail($sformatf("copy %0d: active bank not 0 after reset", node));
            check_working_bank(node);
            expect_register(node, COMMIT, 32'd0);
            check_status_reads(node, 66'd0);
        end

        $display("ring: port reopens at the fourth ring edge");
        reopen_check();

        $display("ring: register map and access errors");
        for (int node = 0; node < node_count; node = node + 1) begin
            write_register(node, GROUP, 32'hFFFF_FFFF);
            for (int index = 0; index < bank_size; index = index + 1)
                write_register(node, bank_address(index), 32'hFFFF_FFFF);
            expect_register(node, CTRL, 32'h0000_0031);
            expect_register(node, CONF, 32'hFFFF_0FFF);
            expect_register(node, GROUP, 32'h0000_000F);
            expect_register(node, 8'h1E, 32'h8000_FFFF);
            expect_register(node, 8'h1F, 32'h01FF_01FF);
            random_bank(node, 1'b0);
            write_register(node, GROUP, 32'(node + 1));
        end
        for (int node = 0; node < node_count; node = node + 1)
            check_working_bank(node);
        begin
            bit [31:0] value;
            bit [47:0] response;
            for (int k = 0; k < unknown_count; k = k + 1) begin
                access(1, 1'b0, unknown[k], 32'h1234_5678, 1'b1, value);
                access(0, 1'b1, unknown[k], 32'h1234_5678, 1'b1, value);
            end
            access(0, 1'b1, STATUS, 32'hFFFF_FFFF, 1'b1, value);
            access(1, 1'b1, ERRORS, 32'hFFFF_FFFF, 1'b1, value);
            access(0, 1'b1, OVERFLOW, 32'hFFFF_FFFF, 1'b1, value);
            check_status_reads(0, 66'd0);
            check_status_reads(1, 66'd0);

            // Hop and served rules
            ring_transfer(packet(1'b0, 1'b0, 4'd2, 1'b0, 1'b0, CTRL, 32'hCAFE_0001), response);
            if (response !== packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b0, CTRL, 32'hCAFE_0001))
                fail($sformatf("hop past the last node: %h", response));
            ring_transfer(packet(1'b0, 1'b0, 4'd5, 1'b0, 1'b1, CTRL, 32'h0000_0000), response);
            if (response !== packet(1'b0, 1'b0, 4'd3, 1'b0, 1'b1, CTRL, 32'h0000_0000))
                fail($sformatf("hop 5: %h", response));
            ring_transfer(packet(1'b1, 1'b0, 4'd0, 1'b0, 1'b1, CTRL, 32'h0000_0000), response);
            if (response !== packet(1'b1, 1'b0, 4'd14, 1'b0, 1'b1, CTRL, 32'h0000_0000))
                fail($sformatf("served packet at hop 0: %h", response));
            ring_transfer(packet(1'b0, 1'b1, 4'd1, 1'b0, 1'b0, GROUP, 32'd0), response);
            if (response !== packet(1'b1, 1'b1, 4'd0, 1'b0, 1'b0, GROUP, 32'd2))
                fail($sformatf("incoming error bit: %h", response));
            check_working_bank(0);
            check_working_bank(1);

            // Broadcast rules
            ring_transfer(packet(1'b0, 1'b0, 4'd9, 1'b1, 1'b1, CONF, 32'h00AB_0C5A), response);
            if (response !== packet(1'b1, 1'b0, 4'd9, 1'b1, 1'b1, CONF, 32'h00AB_0C5A))
                fail($sformatf("broadcast write: %h", response));
            work_conf[0] = 32'h00AB_0C5A;
            work_conf[1] = 32'h00AB_0C5A;
            ring_transfer(packet(1'b0, 1'b0, 4'd3, 1'b1, 1'b0, CONF, 32'h1111_2222), response);
            if (response !== packet(1'b0, 1'b1, 4'd3, 1'b1, 1'b0, CONF, 32'h1111_2222))
                fail($sformatf("broadcast read: %h", response));
            ring_transfer(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, STATUS, 32'hFFFF_FFFF), response);
            if (response !== packet(1'b1, 1'b1, 4'd0, 1'b1, 1'b1, STATUS, 32'hFFFF_FFFF))
                fail($sformatf("broadcast write to STATUS: %h", response));
            ring_transfer(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, 8'h40, 32'h0), response);
            if (response !== packet(1'b1, 1'b1, 4'd0, 1'b1, 1'b1, 8'h40, 32'h0))
                fail($sformatf("broadcast write to an unknown address: %h", response));
            check_working_bank(0);
            check_working_bank(1);
            check_status_reads(0, 66'd0);
        end

        $display("ring: first commit loads after the reset request");
        random_bank(0, 1'b1);
        commit(0, 8'h11);
        wait_loaded(0, 8'h11, "first commit");
        if (cfg_bits_w[1] !== '0)
            fail("copy 1 loaded without a commit");
        settle_status(0, "first commit");
        settle_status(1, "first commit");

        $display("ring: writes after the commit stay out of the snapshot");
        write_register(0, CONF, 32'h0F0F_0707);
        pulse_frame_done(0);
        ring_cycles(30);
        if (cfg_bits_w[0] !== snapshot_bits[0])
            fail("a write after the commit reached the active bank");
        commit(0, 8'h12);
        pulse_frame_done(0);
        wait_loaded(0, 8'h12, "second commit");

        $display("ring: commit while the engine reads the transfer bank");
        begin
            int cycles;
            wait_snapshot_quiet(0);
            pulse_frame_done(0);
            cycles = 0;
            do begin
                @(negedge ring_clk);
                cycles = cycles + 1;
            end while (!snapshot_ack_w[0] && cycles < 100);
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0013));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, CONF, 32'h1234_0567));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b0, COMMIT, 32'h0));
            ring_burst();
            work_conf[0] = 32'h1234_0567 & read_mask(CONF);
            last_tag[0] = 8'h13;
            commit_word = burst_responses[2];
            if (commit_word[31:0] !== {22'd0, 1'b1, 1'b1, 8'h13})
                fail($sformatf("COMMIT during the load reads %h, expected pending", commit_word[31:0]));
            wait_commit_taken(0, 8'h13);
            pulse_frame_done(0);
            wait_loaded(0, 8'h13, "commit during a load");
        end

        $display("ring: a write right behind the commit joins the snapshot");
        begin
            wait_snapshot_quiet(0);
            @(negedge ring_clk);
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0016));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, CONF, 32'h7654_0A98));
            ring_burst();
            work_conf[0] = 32'h7654_0A98 & read_mask(CONF);
            last_tag[0] = 8'h16;
            wait_commit_taken(0, 8'h16);
            pulse_frame_done(0);
            wait_loaded(0, 8'h16, "write behind the commit");
        end

        $display("ring: a CTRL write right behind the commit joins the snapshot");
        begin
            string phase;
            bit [31:0] ctrl;
            phase = "CTRL write behind the commit";
            ctrl = work_ctrl[0] ^ 32'h0000_0031;
            wait_snapshot_quiet(0);
            @(negedge ring_clk);
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0017));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, CTRL, ctrl));
            ring_burst();
            expect_transfer_ctrl(0, ctrl, phase);
            work_ctrl[0] = ctrl;
            last_tag[0] = 8'h17;
            wait_commit_taken(0, 8'h17);
            pulse_frame_done(0);
            wait_loaded(0, 8'h17, phase);
            expect_active_ctrl(0, ctrl, phase);
        end

        $display("ring: a CTRL write one cycle after the commit waits for the next commit");
        begin
            string phase;
            bit [31:0] early;
            bit [31:0] late;
            phase = "CTRL write one cycle after the commit";
            early = work_ctrl[0];
            late = early ^ 32'h0000_0031;
            wait_snapshot_quiet(0);
            @(negedge ring_clk);

            // Read COMMIT in the copying edge, so the CTRL write lands one edge later
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0018));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b0, COMMIT, 32'h0));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, CTRL, late));
            ring_burst();
            commit_word = burst_responses[1];
            if (commit_word[31:0] !== {22'd0, 1'b1, 1'b1, 8'h18})
                fail($sformatf("%s: COMMIT in the copying edge reads %h, expected pending", phase,
                               commit_word[31:0]));
            expect_transfer_ctrl(0, early, phase);
            last_tag[0] = 8'h18;
            wait_commit_taken(0, 8'h18);
            work_ctrl[0] = late;
            expect_register(0, CTRL, late);
            pulse_frame_done(0);
            wait_loaded(0, 8'h18, phase);
            expect_active_ctrl(0, early, phase);

            // Take the late write with the next commit
            phase = "commit after the late CTRL write";
            commit(0, 8'h19);
            expect_transfer_ctrl(0, late, phase);
            pulse_frame_done(0);
            wait_loaded(0, 8'h19, phase);
            expect_active_ctrl(0, late, phase);
        end

        $display("ring: a rectangle write right behind the commit joins the snapshot");
        begin
            string phase;
            bit [31:0] column;
            bit [31:0] row;
            phase = "rectangle column write behind the commit";
            column = work_column[0][5] ^ 32'h8000_0155;
            wait_snapshot_quiet(0);
            @(negedge ring_clk);
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0071));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, 8'h1A, column));
            ring_burst();
            work_column[0][5] = column & read_mask(8'h1A);
            last_tag[0] = 8'h71;
            wait_commit_taken(0, 8'h71);
            pulse_frame_done(0);
            wait_loaded(0, 8'h71, phase);

            // The row word of the same window
            phase = "rectangle row write behind the commit";
            row = work_row[0][5] ^ 32'h0155_00AA;
            wait_snapshot_quiet(0);
            @(negedge ring_clk);
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0072));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, 8'h1B, row));
            ring_burst();
            work_row[0][5] = row & read_mask(8'h1B);
            last_tag[0] = 8'h72;
            wait_commit_taken(0, 8'h72);
            pulse_frame_done(0);
            wait_loaded(0, 8'h72, phase);
        end

        // Two commits before a copy give one copy with the second tag
        $display("ring: a second commit right behind the first gives one copy with its tag");
        begin
            wait_snapshot_quiet(0);
            @(negedge ring_clk);
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0073));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b0, 1'b1, COMMIT, 32'h0000_0074));
            ring_burst();
            last_tag[0] = 8'h74;
            wait_commit_taken(0, 8'h74);
            pulse_frame_done(0);
            wait_loaded(0, 8'h74, "second commit behind the first");
        end

        $display("ring: cell_done blocks a late load");
        random_bank(0, 1'b1);
        commit(0, 8'h14);
        pulse_frame_done(0);
        core_cycles(2);
        pulse_cell_done(0);
        expect_not_loaded(0, 8'h14, "cell_done block");
        if (snapshot_request_w[0])
            fail("request not withdrawn after cell_done");
        pulse_frame_done(0);
        wait_loaded(0, 8'h14, "retry after block");

        $display("ring: cell_done before the frame end does not block");
        random_bank(0, 1'b1);
        commit(0, 8'h15);
        pulse_cell_done(0);
        pulse_frame_done(0);
        wait_loaded(0, 8'h15, "earlier cell_done");

        $display("ring: cell_done swept across the acknowledge");
        for (int offset = 0; offset < sweep_count; offset = offset + 1) begin
            bit [7:0] tag;
            tag = 8'(8'h40 + offset);
            write_register(0, CONF, $urandom());
            commit(0, tag);
            pulse_frame_done(0);
            core_cycles(offset);
            pulse_cell_done(0);
            ring_cycles(10);
            if (loaded_tag_w[0] != tag) begin
                pulse_frame_done(0);
                wait_loaded(0, tag, "sweep retry");
            end else if (cfg_bits_w[0] !== snapshot_bits[0]) begin
                fail("sweep: active bank differs from the snapshot");
            end
        end

        $display("ring: group broadcast commits");
        write_register(0, GROUP, 32'd3);
        write_register(1, GROUP, 32'd5);
        random_bank(0, 1'b1);
        random_bank(1, 1'b1);
        begin
            bit [47:0] response;
            ring_transfer(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0321), response);
            if (response !== packet(1'b1, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0321))
                fail($sformatf("broadcast commit group 3: %h", response));
            wait_commit_taken(0, 8'h21);
            expect_register(1, COMMIT, {22'd0, 1'b0, 1'b0, last_tag[1]});
            ring_transfer(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0522), response);
            if (response !== packet(1'b1, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0522))
                fail($sformatf("broadcast commit group 5: %h", response));
            last_tag[1] = 8'h22;
            wait_commit_taken(1, 8'h22);
            expect_register(0, COMMIT, {22'd0, 1'b1, 1'b0, 8'h21});
            ring_transfer(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0733), response);
            if (response !== packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0733))
                fail($sformatf("broadcast commit to no group: %h", response));
            write_register(1, GROUP, 32'd0);
            ring_transfer(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0034), response);
            if (response !== packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0034))
                fail($sformatf("broadcast commit to group 0: %h", response));
            expect_register(0, COMMIT, {22'd0, 1'b1, 1'b0, 8'h21});
            expect_register(1, COMMIT, {22'd0, 1'b1, 1'b0, 8'h22});
            pulse_frame_done(0);
            pulse_frame_done(1);
            wait_loaded(0, 8'h21, "group 3");
            wait_loaded(1, 8'h22, "group 5");

            write_register(0, GROUP, 32'd7);
            write_register(1, GROUP, 32'd7);
            write_register(0, CONF, 32'hAAAA_0155);
            write_register(1, CONF, 32'h5555_02AA);
            ring_transfer(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0735), response);
            if (response !== packet(1'b1, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_0735))
                fail($sformatf("broadcast commit to both: %h", response));
            last_tag[0] = 8'h35;
            last_tag[1] = 8'h35;
            wait_commit_taken(0, 8'h35);
            wait_commit_taken(1, 8'h35);
            pulse_frame_done(0);
            pulse_frame_done(1);
            wait_loaded(0, 8'h35, "group 7");
            wait_loaded(1, 8'h35, "group 7");

            write_register(1, COMMIT, 32'h0000_0936);
            wait_commit_taken(1, 8'h36);
            pulse_frame_done(1);
            wait_loaded(1, 8'h36, "addressed commit ignores the group");
        end

        $display("ring: a broadcast CTRL write right behind a broadcast commit joins each snapshot");
        begin
            string phase;
            bit [31:0] ctrl;
            phase = "broadcast CTRL write behind the commit";
            ctrl = 32'h0000_0021;
            write_register(0, GROUP, 32'd9);
            write_register(1, GROUP, 32'd9);
            write_register(0, CTRL, 32'h0000_0010);
            write_register(1, CTRL, 32'h0000_0000);
            wait_snapshot_quiet(0);
            wait_snapshot_quiet(1);
            @(negedge ring_clk);
            burst_requests = {};
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_091A));
            burst_requests.push_back(packet(1'b0, 1'b0, 4'd0, 1'b1, 1'b1, CTRL, ctrl));
            ring_burst();
            if (burst_responses[0] !== packet(1'b1, 1'b0, 4'd0, 1'b1, 1'b1, COMMIT, 32'h0000_091A))
                fail($sformatf("%s: COMMIT returned %h", phase, burst_responses[0]));
            if (burst_responses[1] !== packet(1'b1, 1'b0, 4'd0, 1'b1, 1'b1, CTRL, ctrl))
                fail($sformatf("%s: CTRL returned %h", phase, burst_responses[1]));
            for (int node = 0; node < node_count; node = node + 1) begin
                expect_transfer_ctrl(node, ctrl, phase);
                work_ctrl[node] = ctrl;
                last_tag[node] = 8'h1A;
            end
            for (int node = 0; node < node_count; node = node + 1)
                wait_commit_taken(node, 8'h1A);
            pulse_frame_done(0);
            pulse_frame_done(1);
            for (int node = 0; node < node_count; node = node + 1) begin
                wait_loaded(node, 8'h1A, phase);
                expect_active_ctrl(node, ctrl, phase);
            end
        end

        $display("ring: status mirror");
        for (int round = 0; round < 40; round = round + 1) begin
            bump_status(round % NODES);
            core_cycles($urandom_range(60));
        end
        settle_status(0, "status");
        settle_status(1, "status");
        for (int round = 0; round < 200; round = round + 1) begin
            bump_status(0);
            core_cycles($urandom_range(3));
        end
        settle_status(0, "status burst");

        for (int run = 0; run < run_count; run = run + 1)
            reset_in_phase(run % 2 == 1, (run / 2) % 2 == 1, run / 4);

        $display("ring: core reset swept across a status transfer");
        for (int offset = 0; offset < sweep_count; offset = offset + 1) begin
            bit found;
            bump_status(0);
            wait_phase(0, 1'b1, 0, found);
            core_cycles(offset);
            core_reset_pulse(0);
            wait_loaded(0, snapshot_tag[0], "status sweep");
            settle_status(0, "status sweep");
        end

        $display("ring: random soak");
        for (int round = 0; round < 300; round = round + 1) begin
            int node;
            node = $urandom_range(NODES - 1);
            case ($urandom_range(5))
                0: bump_status(node);
                1: pulse_frame_done(node);
                2: pulse_cell_done(node);
                3: write_register(node, CONF, $urandom());
                4: begin
                    write_register(node, COMMIT, 32'($urandom_range(255)));
                    ring_cycles(2);
                end
                default: core_cycles($urandom_range(40));
            endcase
        end
        ring_cycles(20);
        settle_status(0, "soak");
        settle_status(1, "soak");

        $display("ring: %0d loads, %0d withdrawals, %0d status transfers", loads, withdrawals, captures);
        if (failures == 0) begin
            $display("RING PASS");
            $finish;
        end else begin
            $fatal(1, "RING FAIL: %0d errors", failures);
        end
    end

    initial begin
        #2ms;
        $fatal(1, "RING FAIL: time-out");
    end

endmodule
