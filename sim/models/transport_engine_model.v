// ============================================================================
// transport_engine_model.v  Behavioural single-copy transport engine
// ============================================================================

module transport_engine #(parameter PORT = 0) (
    input  wire        core_clk,
    input  wire [2:0]  core_rst_tmr,
    input  wire        new_valid,
    output reg         new_ready,
    input  wire [7:0]  new_conn,
    input  wire        new_class,
    input  wire [10:0] new_length,
    input  wire        new_parity,
    output reg         resp_valid,
    output reg         resp_accept,
    output reg  [11:0] resp_slot,
    output reg  [15:0] resp_seq,
    output reg  [15:0] resp_order,
    output reg  [15:0] resp_incarnation,
    input  wire        ctrl_valid,
    output reg         ctrl_ready,
    input  wire [1:0]  ctrl_type,
    input  wire        ctrl_class,
    input  wire [7:0]  ctrl_conn,
    input  wire [15:0] ctrl_value,
    input  wire [15:0] ctrl_incarnation,
    input  wire        ctrl_parity,
    output wire        rel_valid,
    input  wire        rel_ready,
    output wire [11:0] rel_slot,
    output wire [7:0]  rel_conn,
    output wire        rel_class,
    output wire [15:0] rel_seq,
    output wire        rel_retransmit,
    input  wire        done_valid,
    input  wire [11:0] done_slot,
    input  wire        rd_error_valid,
    input  wire [11:0] rd_error_slot,
    output wire        probe_valid,
    input  wire        probe_ready,
    output wire [7:0]  probe_conn,
    output wire [15:0] probe_incarnation,
    input  wire [2:0]  cmd_valid_tmr,
    input  wire [215:0] cmd_data_tmr,
    output reg  [2:0]  cmd_done_tmr,
    output reg  [5:0]  cmd_result_tmr,
    input  wire [77:0] cfg_tmr,
    input  wire [2:0]  port_down_tmr,
    input  wire        scrub_tick,
    output wire        ev_ecc_corrected,
    output wire        ev_ecc_uncorrectable,
    output wire        ev_scrub_wrap,
    output wire        ev_conn_reset,
    output reg  [15:0] ev_counts
);
    localparam FREE = 0, WAITING = 1, BUSY = 3, SENT = 4, ACKED_BUSY = 5;
    wire rst = core_rst_tmr[0];
    assign ev_ecc_corrected = 1'b0;
    assign ev_ecc_uncorrectable = 1'b0;
    assign ev_scrub_wrap = 1'b0;
    assign ev_conn_reset = 1'b0;

    // connections
    reg [1:0]  c_state [0:255];
    reg        c_ordered [0:255];
    reg [15:0] c_inc [0:255];
    reg [12:0] c_quota [0:255];
    reg [15:0] c_window [0:511];
    reg [15:0] c_next [0:511];
    reg [15:0] c_acked [0:511];
    reg [15:0] c_front [0:511];
    reg [15:0] c_limit [0:255];
    reg [15:0] c_order [0:255];
    integer    c_count [0:255];
    integer    c_ackbusy [0:255];
    reg [11:0] slot_of [0:131071];  // {conn, class, seq[7:0]}

    // slots
    reg [2:0]  s_state [0:4095];
    reg [7:0]  s_conn [0:4095];
    reg        s_class [0:4095];
    reg [15:0] s_seq [0:4095];
    reg [15:0] s_order [0:4095];
    reg [5:0]  s_age [0:4095];
    reg [11:0] free_list [0:4095];
    integer    free_head, free_count;

    // release and probe queues
    reg [29:0] rq [0:8191];   // {retx, slot, conn, class}... packed below
    reg [15:0] rq_seq [0:8191];
    integer    rq_head, rq_tail;
    reg [23:0] pq [0:1023];
    integer    pq_head, pq_tail;

    integer rebuild, i, k, sweep_timer, probe_timer;
    reg     port_down_q;

    assign rel_valid      = !rst && rq_head != rq_tail;
    assign rel_slot       = rq[rq_head % 8192][20:9];
    assign rel_conn       = rq[rq_head % 8192][8:1];
    assign rel_class      = rq[rq_head % 8192][0];
    assign rel_retransmit = rq[rq_head % 8192][21];
    assign rel_seq        = rq_seq[rq_head % 8192];
    assign probe_valid    = !rst && pq_head != pq_tail;
    assign probe_conn     = pq[pq_head % 1024][23:16];
    assign probe_incarnation = pq[pq_head % 1024][15:0];

    wire [5:0]  cfg_timeout = cfg_tmr[25:20];
    wire [15:0] cfg_probe   = cfg_tmr[19:4];

    function seq_before;   // a before b
        input [15:0] a, b;
        reg [15:0] d;
        begin d = b - a; seq_before = d >= 1 && d <= 16'h8000; end
    endfunction

    function admissible;
        input integer conn, cls;
        input [15:0] q;
        reg [15:0] d;
        begin
            d = q - c_acked[2*conn+cls];
            admissible = d < c_window[2*conn+cls] && (cls == 0 || seq_before(q, c_limit[conn]));
        end
    endfunction

    task push_release;
        input integer slot;
        input retx;
        begin
            rq[rq_tail % 8192] = {8'd0, retx, slot[11:0], s_conn[slot], s_class[slot]};
            rq_seq[rq_tail % 8192] = s_seq[slot];
            rq_tail = rq_tail + 1;
            s_state[slot] = BUSY;
            s_age[slot] = 0;
        end
    endtask

    task release_scan;
        input integer conn;
        integer cls, slot;
        reg go;
        reg [15:0] o0, o1;
        reg have0, have1;
        begin
            if (c_state[conn] == 2 && !port_down_q) begin
                if (!c_ordered[conn]) begin
                    for (cls = 0; cls < 2; cls = cls + 1) begin
                        go = 1;
                        while (go) begin
                            if (c_front[2*conn+cls] != c_next[2*conn+cls] && admissible(conn, cls, c_front[2*conn+cls])) begin
                                slot = slot_of[{conn[7:0], cls[0], c_front[2*conn+cls][7:0]}];
                                push_release(slot, 0);
                                c_front[2*conn+cls] = c_front[2*conn+cls] + 1;
                            end else go = 0;
                        end
                    end
                end else begin
                    go = 1;
                    while (go) begin
                        have0 = c_front[2*conn] != c_next[2*conn];
                        have1 = c_front[2*conn+1] != c_next[2*conn+1];
                        if (have0) o0 = s_order[slot_of[{conn[7:0], 1'b0, c_front[2*conn][7:0]}]];
                        if (have1) o1 = s_order[slot_of[{conn[7:0], 1'b1, c_front[2*conn+1][7:0]}]];
                        if (have0 && (!have1 || seq_before(o0, o1))) cls = 0;
                        else if (have1) cls = 1;
                        else cls = 2;
                        if (cls < 2 && admissible(conn, cls, c_front[2*conn+cls])) begin
                            slot = slot_of[{conn[7:0], cls[0], c_front[2*conn+cls][7:0]}];
                            push_release(slot, 0);
                            c_front[2*conn+cls] = c_front[2*conn+cls] + 1;
                        end else go = 0;
                    end
                end
            end
        end
    endtask

    task free_slot;
        input integer slot;
        begin
            s_state[slot] = FREE;
            free_list[(free_head + free_count) % 4096] = slot;
            free_count = free_count + 1;
        end
    endtask

    task close_conn;
        input integer conn;
        integer slot;
        begin
            for (slot = 0; slot < 4096; slot = slot + 1)
                if (s_state[slot] != FREE && s_conn[slot] == conn && s_state[slot] != ACKED_BUSY) begin
                    if (s_state[slot] == BUSY) begin
                        s_state[slot] = ACKED_BUSY;
                        c_ackbusy[conn] = c_ackbusy[conn] + 1;
                    end else free_slot(slot);
                end
            c_state[conn] = 0;
            c_count[conn] = 0;
        end
    endtask

    reg [71:0] cmd;
    integer conn, cls, slot;
    reg [15:0] v;
    always @(posedge core_clk or posedge rst) begin
        if (rst) begin
            for (i = 0; i < 256; i = i + 1) begin
                c_state[i] = 0; c_count[i] = 0; c_ackbusy[i] = 0;
            end
            for (i = 0; i < 4096; i = i + 1) begin
                s_state[i] = FREE; free_list[i] = i;
            end
            free_head = 0; free_count = 4096;
            rq_head = 0; rq_tail = 0; pq_head = 0; pq_tail = 0;
            rebuild = 4096; sweep_timer = 0; probe_timer = 0;
            new_ready <= 0; resp_valid <= 0; ctrl_ready <= 0;
            cmd_done_tmr <= 0; cmd_result_tmr <= 0; ev_counts <= 0;
            port_down_q = 1;
        end else begin
            resp_valid <= 0;
            cmd_done_tmr <= 0;
            ev_counts <= 0;
            if (rebuild > 0) rebuild = rebuild - 1;
            new_ready <= rebuild == 0;
            ctrl_ready <= rebuild == 0;

            // outputs taken
            if (rel_valid && rel_ready) rq_head = rq_head + 1;
            if (probe_valid && probe_ready) pq_head = pq_head + 1;

            // port state, with probes not yet taken dropped on the way down
            if (port_down_tmr[0] != port_down_q) begin
                port_down_q = port_down_tmr[0];
                if (port_down_q)
                    pq_head = pq_tail;
                else
                    for (i = 0; i < 256; i = i + 1) release_scan(i);
            end

            // command
            if (cmd_valid_tmr[0]) begin
                cmd = cmd_data_tmr[71:0];
                conn = cmd[68:61];
                cmd_done_tmr <= 3'b111;
                if (cmd[71:70] == 1) begin
                    if (c_state[conn] != 0 || cmd[44:32] == 0 || cmd[44:32] > 4095 || cmd[31:16] == 0 ||
                        cmd[31:16] > 4095 || cmd[15:0] == 0 || cmd[15:0] > 4095)
                        cmd_result_tmr <= 6'b010101;
                    else if (c_ackbusy[conn] != 0)
                        cmd_result_tmr <= 6'b101010;
                    else begin
                        cmd_result_tmr <= 0;
                        c_state[conn] = 1; c_ordered[conn] = cmd[69]; c_inc[conn] = cmd[60:45];
                        c_quota[conn] = cmd[44:32]; c_window[2*conn] = cmd[31:16]; c_window[2*conn+1] = cmd[15:0];
                        for (k = 0; k < 2; k = k + 1) begin
                            c_next[2*conn+k] = 0; c_acked[2*conn+k] = 0; c_front[2*conn+k] = 0;
                        end
                        c_limit[conn] = 0; c_order[conn] = 0; c_count[conn] = 0;
                    end
                end else if (cmd[71:70] == 2) begin
                    if (c_state[conn] == 0) cmd_result_tmr <= 6'b010101;
                    else begin cmd_result_tmr <= 0; close_conn(conn); end
                end else cmd_result_tmr <= 6'b010101;
            end

            // control record
            if (ctrl_valid && ctrl_ready) begin
                conn = ctrl_conn; cls = ctrl_class; v = ctrl_value;
                if ((^{ctrl_type, ctrl_class, ctrl_conn, ctrl_value, ctrl_incarnation}) != ctrl_parity) ;
                else if (c_state[conn] == 0 || c_inc[conn] != ctrl_incarnation) ;
                else begin
                    if (c_state[conn] == 1) c_state[conn] = 2;
                    if (ctrl_type == 1) begin
                        if (!seq_before(c_front[2*conn+cls], v) && !seq_before(v, c_acked[2*conn+cls])) begin
                            while (c_acked[2*conn+cls] != v) begin
                                slot = slot_of[{conn[7:0], cls[0], c_acked[2*conn+cls][7:0]}];
                                if (s_state[slot] == BUSY) begin
                                    s_state[slot] = ACKED_BUSY;
                                    c_ackbusy[conn] = c_ackbusy[conn] + 1;
                                end else free_slot(slot);
                                c_count[conn] = c_count[conn] - 1;
                                c_acked[2*conn+cls] = c_acked[2*conn+cls] + 1;
                            end
                        end
                    end else if (ctrl_type == 2) begin
                        if (seq_before(c_limit[conn], v)) c_limit[conn] = v;
                    end else if (ctrl_type == 3) begin
                        if (!port_down_q && !seq_before(v, c_acked[2*conn+cls]) && seq_before(v, c_front[2*conn+cls])) begin
                            slot = slot_of[{conn[7:0], cls[0], v[7:0]}];
                            if (s_state[slot] == SENT) push_release(slot, 1);
                        end
                    end
                    release_scan(conn);
                end
            end

            // done
            if (done_valid) begin
                slot = done_slot;
                if (s_state[slot] == BUSY) begin s_state[slot] = SENT; s_age[slot] = 0; end
                else if (s_state[slot] == ACKED_BUSY) begin
                    c_ackbusy[s_conn[slot]] = c_ackbusy[s_conn[slot]] - 1;
                    free_slot(slot);
                end
            end

            // read error
            if (rd_error_valid)
                if (s_state[rd_error_slot] != FREE) close_conn(s_conn[rd_error_slot]);

            // new packet
            if (new_valid && new_ready) begin
                conn = new_conn; cls = new_class;
                resp_valid <= 1;
                resp_accept <= 0;
                resp_incarnation <= c_inc[conn];
                if ((^{new_conn, new_class, new_length}) != new_parity) ev_counts <= 16'h0010;
                else if (c_state[conn] == 0) ev_counts <= 16'h0002;
                else if (c_count[conn] >= c_quota[conn]) ev_counts <= 16'h0004;
                else if (free_count == 0) ev_counts <= 16'h0008;
                else begin
                    ev_counts <= 16'h0001;
                    slot = free_list[free_head];
                    free_head = (free_head + 1) % 4096; free_count = free_count - 1;
                    s_state[slot] = WAITING; s_conn[slot] = conn; s_class[slot] = cls;
                    s_seq[slot] = c_next[2*conn+cls]; s_order[slot] = c_order[conn];
                    slot_of[{conn[7:0], cls[0], c_next[2*conn+cls][7:0]}] = slot;
                    resp_accept <= 1; resp_slot <= slot; resp_seq <= c_next[2*conn+cls];
                    resp_order <= c_order[conn];
                    c_next[2*conn+cls] = c_next[2*conn+cls] + 1;
                    c_order[conn] = c_order[conn] + 1;
                    c_count[conn] = c_count[conn] + 1;
                    release_scan(conn);
                end
            end

            // sweep
            sweep_timer = sweep_timer + 1;
            if (sweep_timer == 8192) begin
                sweep_timer = 0;
                if (!port_down_q && cfg_timeout != 0)
                    for (i = 0; i < 4096; i = i + 1)
                        if (s_state[i] == SENT) begin
                            if (s_age[i] < 31) s_age[i] = s_age[i] + 1;
                            if (s_age[i] >= cfg_timeout) push_release(i, 1);
                        end
            end

            // probes
            probe_timer = probe_timer + 1;
            if (probe_timer >= 256 * (cfg_probe == 0 ? 1 : cfg_probe)) begin
                probe_timer = 0;
                for (i = 0; i < 256; i = i + 1)
                    if (!port_down_q && (c_state[i] == 1 ||
                        (c_state[i] == 2 && (c_front[2*i] != c_next[2*i] || c_front[2*i+1] != c_next[2*i+1]) &&
                         c_front[2*i] == c_acked[2*i] && c_front[2*i+1] == c_acked[2*i+1]))) begin
                        pq[pq_tail % 1024] = {i[7:0], c_inc[i]};
                        pq_tail = pq_tail + 1;
                    end
            end
        end
    end
endmodule
