// ============================================================================
// lean_microcode.v  Control store of the lean engine in LUTs (generated)
// ============================================================================
// Written by gen_microcode.py, edit the program there.

module lean_microcode (
    input  wire [8:0]  pc,
    output reg  [3:0]   msel,
    output reg  [3:0]   op,
    output reg  [2:0]   st,
    output reg          wa_c,
    output reg          wl_c,
    output reg  [1:0]   rd,
    output reg  [1:0]   rd_word,
    output reg  [1:0]   wr,
    output reg          push_free,
    output reg          pop_free,
    output reg          pop_done,
    output reg          pop_attn,
    output reg          push_cont,
    output reg          clr_rderr,
    output reg          clr_cmd,
    output reg  [1:0]   conn_ld,
    output reg  [1:0]   class_ld,
    output reg  [3:0]   fl_op,
    output reg          chunk_clr,
    output reg          chunk_inc,
    output reg          blk_set,
    output reg  [1:0]   linger,
    output reg          err_clr,
    output reg          ready_set,
    output reg          take_new,
    output reg          take_ctrl,
    output reg          resp,
    output reg          rel,
    output reg          probe,
    output reg          cmd_done,
    output reg  [1:0]   result,
    output reg  [4:0]   ev,
    output reg          conn_reset,
    output reg          hold,
    output reg          call,
    output reg          tail,
    output reg          ret,
    output reg          retc,
    output reg          dispatch
);

    always @* begin
        msel       = 4'd0;
        op         = 4'd0;
        st         = 3'd0;
        wa_c       = 1'd0;
        wl_c       = 1'd0;
        rd         = 2'd0;
        rd_word    = 2'd0;
        wr         = 2'd0;
        push_free  = 1'd0;
        pop_free   = 1'd0;
        pop_done   = 1'd0;
        pop_attn   = 1'd0;
        push_cont  = 1'd0;
        clr_rderr  = 1'd0;
        clr_cmd    = 1'd0;
        conn_ld    = 2'd0;
        class_ld   = 2'd0;
        fl_op      = 4'd0;
        chunk_clr  = 1'd0;
        chunk_inc  = 1'd0;
        blk_set    = 1'd0;
        linger     = 2'd0;
        err_clr    = 1'd0;
        ready_set  = 1'd0;
        take_new   = 1'd0;
        take_ctrl  = 1'd0;
        resp       = 1'd0;
        rel        = 1'd0;
        probe      = 1'd0;
        cmd_done   = 1'd0;
        result     = 2'd0;
        ev         = 5'd0;
        conn_reset = 1'd0;
        hold       = 1'd0;
        call       = 1'd0;
        tail       = 1'd0;
        ret        = 1'd0;
        retc       = 1'd0;
        dispatch   = 1'd0;
        case (pc)
            9'd0: begin  end  // rebuild
            9'd1: begin msel = 4'd0; op = 4'd4; push_free = 1'd1; wr = 2'd3; end  // rebuild_loop
            9'd2: begin ready_set = 1'd1; end
            9'd3: begin dispatch = 1'd1; end  // idle
            9'd4: begin err_clr = 1'd1; msel = 4'd2; op = 4'd0; rd = 2'd1; rd_word = 2'd0; wa_c = 1'd0; wl_c = 1'd0; end  // loadrec
            9'd5: begin rd = 2'd1; rd_word = 2'd1; end
            9'd6: begin rd = 2'd1; rd_word = 2'd2; end
            9'd7: begin rd = 2'd1; rd_word = 2'd3; end
            9'd8: begin op = 4'd0; end
            9'd9: begin op = 4'd1; ret = 1'd1; end
            9'd10: begin  end  // rec_derr
            9'd11: begin rd_word = 2'd0; wr = 2'd1; end
            9'd12: begin rd_word = 2'd1; wr = 2'd1; end
            9'd13: begin rd_word = 2'd2; wr = 2'd1; end
            9'd14: begin conn_reset = 1'd1; rd_word = 2'd3; ret = 1'd1; wr = 2'd1; end
            9'd15: begin msel = 4'd8; op = 4'd0; rd_word = 2'd0; wa_c = 1'd0; wl_c = 1'd0; wr = 2'd1; end  // storerec
            9'd16: begin rd_word = 2'd1; wr = 2'd1; end
            9'd17: begin rd_word = 2'd2; wr = 2'd1; end
            9'd18: begin rd_word = 2'd3; wr = 2'd1; end
            9'd19: begin err_clr = 1'd1; msel = 4'd10; op = 4'd0; pop_done = 1'd1; rd = 2'd2; end  // done
            9'd20: begin  end
            9'd21: begin  end
            9'd22: begin  end
            9'd23: begin  end
            9'd24: begin ev = 5'd26; end
            9'd25: begin op = 4'd7; st = 3'd4; wa_c = 1'd0; wl_c = 1'd0; end  // done_busy
            9'd26: begin wr = 2'd2; end
            9'd27: begin linger = 2'd2; push_free = 1'd1; wr = 2'd2; end  // done_acked
            9'd28: begin err_clr = 1'd1; msel = 4'd11; op = 4'd0; pop_attn = 1'd1; rd = 2'd2; end  // attn
            9'd29: begin  end
            9'd30: begin  end
            9'd31: begin  end
            9'd32: begin msel = 4'd0; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; wr = 2'd2; end
            9'd33: begin op = 4'd9; end
            9'd34: begin call = 1'd1; conn_ld = 2'd3; msel = 4'd0; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end  // search_conn
            9'd35: begin class_ld = 2'd2; end
            9'd36: begin op = 4'd5; wa_c = 1'd0; wl_c = 1'd0; end  // search_class
            9'd37: begin op = 4'd0; end
            9'd38: begin op = 4'd2; end
            9'd39: begin op = 4'd5; wa_c = 1'd0; wl_c = 1'd0; end  // search_hop
            9'd40: begin err_clr = 1'd1; msel = 4'd0; rd = 2'd2; end
            9'd41: begin  end
            9'd42: begin  end
            9'd43: begin op = 4'd0; end
            9'd44: begin op = 4'd2; end
            9'd45: begin  end
            9'd46: begin class_ld = 2'd3; end  // search_class_next
            9'd47: begin  end
            9'd48: begin op = 4'd4; end  // search_next
            9'd49: begin  end
            9'd50: begin class_ld = 2'd1; conn_ld = 2'd2; op = 4'd8; wa_c = 1'd0; wl_c = 1'd0; end  // attn_due
            9'd51: begin ev = 5'd29; end
            9'd52: begin op = 4'd7; st = 3'd3; wa_c = 1'd0; wl_c = 1'd0; end  // resend
            9'd53: begin wr = 2'd2; end
            9'd54: begin msel = 4'd0; op = 4'd6; wa_c = 1'd0; wl_c = 1'd0; end
            9'd55: begin ev = 5'd22; hold = 1'd1; rel = 1'd1; end
            9'd56: begin  end
            9'd57: begin  end
            9'd58: begin clr_rderr = 1'd1; err_clr = 1'd1; msel = 4'd12; op = 4'd0; rd = 2'd2; end  // rderr
            9'd59: begin  end
            9'd60: begin  end
            9'd61: begin  end
            9'd62: begin  end
            9'd63: begin call = 1'd1; conn_ld = 2'd2; end
            9'd64: begin  end
            9'd65: begin clr_cmd = 1'd1; conn_ld = 2'd1; end  // cmd
            9'd66: begin  end
            9'd67: begin  end
            9'd68: begin cmd_done = 1'd1; ev = 5'd31; result = 2'd1; end  // cmd_reject
            9'd69: begin cmd_done = 1'd1; result = 2'd2; end  // cmd_busy
            9'd70: begin call = 1'd1; end  // open
            9'd71: begin  end
            9'd72: begin  end
            9'd73: begin  end
            9'd74: begin call = 1'd1; end  // open_range
            9'd75: begin  end
            9'd76: begin  end
            9'd77: begin  end
            9'd78: begin  end
            9'd79: begin msel = 4'd6; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd80: begin msel = 4'd7; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd81: begin msel = 4'd4; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd82: begin cmd_done = 1'd1; ev = 5'd27; fl_op = 4'd3; msel = 4'd5; op = 4'd0; result = 2'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd83: begin msel = 4'd5; op = 4'd5; end  // range
            9'd84: begin msel = 4'd6; op = 4'd5; end
            9'd85: begin msel = 4'd7; op = 4'd5; end
            9'd86: begin ret = 1'd1; end
            9'd87: begin call = 1'd1; end  // close
            9'd88: begin  end
            9'd89: begin cmd_done = 1'd1; ev = 5'd28; result = 2'd0; end
            9'd90: begin call = 1'd1; end  // configure
            9'd91: begin  end
            9'd92: begin call = 1'd1; end
            9'd93: begin msel = 4'd6; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd94: begin msel = 4'd7; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd95: begin cmd_done = 1'd1; msel = 4'd5; op = 4'd0; result = 2'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd96: begin call = 1'd1; tail = 1'd1; end
            9'd97: begin class_ld = 2'd2; end  // closewalk
            9'd98: begin call = 1'd1; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end  // cw_class
            9'd99: begin class_ld = 2'd3; end
            9'd100: begin  end
            9'd101: begin fl_op = 4'd2; end  // cw_end
            9'd102: begin conn_reset = 1'd1; end
            9'd103: begin op = 4'd5; retc = 1'd1; wa_c = 1'd0; wl_c = 1'd0; end  // walk
            9'd104: begin err_clr = 1'd1; op = 4'd0; rd = 2'd2; end
            9'd105: begin op = 4'd5; wa_c = 1'd1; wl_c = 1'd0; end
            9'd106: begin  end
            9'd107: begin op = 4'd0; wa_c = 1'd1; wl_c = 1'd0; end
            9'd108: begin push_free = 1'd1; wr = 2'd2; end
            9'd109: begin linger = 2'd1; op = 4'd7; st = 3'd5; wa_c = 1'd0; wl_c = 1'd0; end  // walk_busy
            9'd110: begin wr = 2'd2; end
            9'd111: begin retc = 1'd1; end  // walk_bad
            9'd112: begin retc = 1'd1; end
            9'd113: begin  end
            9'd114: begin take_ctrl = 1'd1; end  // ctrl_post
            9'd115: begin fl_op = 4'd1; end
            9'd116: begin op = 4'd0; end
            9'd117: begin op = 4'd2; wa_c = 1'd0; wl_c = 1'd0; end
            9'd118: begin op = 4'd3; wa_c = 1'd0; wl_c = 1'd0; end
            9'd119: begin  end
            9'd120: begin op = 4'd0; end
            9'd121: begin err_clr = 1'd1; op = 4'd0; rd = 2'd2; end  // ctrl_unrel
            9'd122: begin  end
            9'd123: begin  end
            9'd124: begin op = 4'd0; end
            9'd125: begin op = 4'd2; end
            9'd126: begin  end  // ctrl_range
            9'd127: begin op = 4'd2; end
            9'd128: begin ev = 5'd25; end  // ctrl_ignored
            9'd129: begin call = 1'd1; end  // ack_free
            9'd130: begin  end
            9'd131: begin  end  // nak
            9'd132: begin op = 4'd2; end
            9'd133: begin op = 4'd0; end
            9'd134: begin op = 4'd5; wa_c = 1'd0; wl_c = 1'd0; end  // nak_walk
            9'd135: begin err_clr = 1'd1; msel = 4'd0; rd = 2'd2; end
            9'd136: begin  end
            9'd137: begin  end
            9'd138: begin op = 4'd0; end
            9'd139: begin err_clr = 1'd1; msel = 4'd0; rd = 2'd2; end  // nak_found
            9'd140: begin  end
            9'd141: begin  end
            9'd142: begin  end
            9'd143: begin  end
            9'd144: begin op = 4'd0; end  // credit
            9'd145: begin op = 4'd3; end
            9'd146: begin op = 4'd3; end
            9'd147: begin ev = 5'd30; end
            9'd148: begin op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end  // credit_set
            9'd149: begin call = 1'd1; tail = 1'd1; end  // ctrl_advance
            9'd150: begin  end  // ctrl_bad
            9'd151: begin  end
            9'd152: begin ev = 5'd24; end
            9'd153: begin ev = 5'd25; end  // ctrl_ignored_only
            9'd154: begin ev = 5'd23; end  // ctrl_parity
            9'd155: begin op = 4'd2; rd = 2'd3; take_new = 1'd1; end  // new_post
            9'd156: begin err_clr = 1'd1; op = 4'd0; rd = 2'd2; end
            9'd157: begin msel = 4'd9; op = 4'd0; pop_free = 1'd1; wa_c = 1'd0; wl_c = 1'd0; end
            9'd158: begin  end
            9'd159: begin op = 4'd0; end
            9'd160: begin op = 4'd1; wa_c = 1'd0; wl_c = 1'd0; end
            9'd161: begin op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd162: begin op = 4'd4; wa_c = 1'd1; wl_c = 1'd0; end
            9'd163: begin op = 4'd6; wa_c = 1'd0; wl_c = 1'd0; end
            9'd164: begin op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd165: begin ev = 5'd16; resp = 1'd1; end
            9'd166: begin op = 4'd9; wa_c = 1'd0; wl_c = 1'd0; end
            9'd167: begin msel = 4'd1; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd168: begin wr = 2'd2; end
            9'd169: begin op = 4'd0; end
            9'd170: begin op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd171: begin op = 4'd0; end
            9'd172: begin wr = 2'd2; end
            9'd173: begin op = 4'd0; wa_c = 1'd1; wl_c = 1'd0; end  // new_empty
            9'd174: begin op = 4'd0; wa_c = 1'd1; wl_c = 1'd0; end  // new_tail
            9'd175: begin op = 4'd4; wa_c = 1'd1; wl_c = 1'd0; end
            9'd176: begin fl_op = 4'd6; op = 4'd0; wa_c = 1'd0; wl_c = 1'd1; end
            9'd177: begin call = 1'd1; tail = 1'd1; end  // new_release
            9'd178: begin op = 4'd0; end  // new_broken
            9'd179: begin  end
            9'd180: begin  end  // new_drop
            9'd181: begin  end
            9'd182: begin op = 4'd2; end
            9'd183: begin  end  // new_lost
            9'd184: begin ev = 5'd19; resp = 1'd1; end
            9'd185: begin ev = 5'd20; resp = 1'd1; end  // new_parity
            9'd186: begin ev = 5'd17; resp = 1'd1; end  // new_closed
            9'd187: begin ev = 5'd18; resp = 1'd1; end  // new_quota
            9'd188: begin chunk_clr = 1'd1; retc = 1'd1; end  // release
            9'd189: begin  end  // rel_loop
            9'd190: begin  end
            9'd191: begin class_ld = 2'd2; end
            9'd192: begin class_ld = 2'd3; end
            9'd193: begin  end  // rel_ordered
            9'd194: begin class_ld = 2'd3; end
            9'd195: begin class_ld = 2'd2; end  // rel_o0
            9'd196: begin err_clr = 1'd1; op = 4'd0; rd = 2'd2; end
            9'd197: begin op = 4'd0; rd = 2'd2; end
            9'd198: begin  end
            9'd199: begin  end
            9'd200: begin op = 4'd0; end
            9'd201: begin class_ld = 2'd2; op = 4'd2; end
            9'd202: begin class_ld = 2'd3; end
            9'd203: begin err_clr = 1'd1; op = 4'd0; rd = 2'd2; end  // rel_try
            9'd204: begin msel = 4'd0; op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd205: begin  end
            9'd206: begin op = 4'd0; end
            9'd207: begin op = 4'd2; end
            9'd208: begin op = 4'd3; end
            9'd209: begin op = 4'd2; end
            9'd210: begin  end
            9'd211: begin op = 4'd0; end
            9'd212: begin op = 4'd2; end
            9'd213: begin op = 4'd7; st = 3'd3; wa_c = 1'd0; wl_c = 1'd0; end  // rel_go
            9'd214: begin op = 4'd0; end
            9'd215: begin op = 4'd0; wa_c = 1'd0; wl_c = 1'd1; wr = 2'd2; end
            9'd216: begin fl_op = 4'd7; op = 4'd2; end
            9'd217: begin op = 4'd0; wa_c = 1'd0; wl_c = 1'd0; end
            9'd218: begin chunk_inc = 1'd1; ev = 5'd21; hold = 1'd1; rel = 1'd1; end
            9'd219: begin blk_set = 1'd1; retc = 1'd1; end  // rel_block
            9'd220: begin  end
            9'd221: begin  end  // rel_bad
            9'd222: begin ret = 1'd1; end
            9'd223: begin retc = 1'd1; end  // rel_stop
            9'd224: begin retc = 1'd1; end
            9'd225: begin retc = 1'd1; end
            9'd226: begin fl_op = 4'd5; push_cont = 1'd1; ret = 1'd1; end
            9'd227: begin err_clr = 1'd1; rd = 2'd1; rd_word = 2'd3; end  // scrub
            9'd228: begin  end
            9'd229: begin  end
            9'd230: begin  end
            9'd231: begin call = 1'd1; end  // scrub_all
            9'd232: begin  end  // scrub_post
            9'd233: begin  end
            9'd234: begin call = 1'd1; end
            9'd235: begin  end
            9'd236: begin  end
            9'd237: begin  end
            9'd238: begin  end
            9'd239: begin op = 4'd0; end
            9'd240: begin  end
            9'd241: begin op = 4'd0; end  // scrub_h0
            9'd242: begin op = 4'd2; end
            9'd243: begin  end  // scrub_c1
            9'd244: begin op = 4'd0; end
            9'd245: begin  end
            9'd246: begin op = 4'd0; end  // scrub_h1
            9'd247: begin op = 4'd2; end
            9'd248: begin  end  // scrub_stamp
            9'd249: begin fl_op = 4'd8; hold = 1'd1; probe = 1'd1; end
            9'd250: begin  end  // scrub_closed
            9'd251: begin  end
            9'd252: begin call = 1'd1; fl_op = 4'd4; tail = 1'd1; end  // cont_post
            default: ;
        endcase
    end

endmodule
