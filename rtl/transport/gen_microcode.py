#!/usr/bin/env python3
# ============================================================================
# gen_microcode.py  Microcode assembler for the lean admission engine
# ============================================================================
"""Writes lean_microcode_rom.v and lean_entries.vh from the program below.

Usage: python3 gen_microcode.py [folder]   (default: the folder of this file)
"""

import os
import sys

# ============================================================================
# Control word
# ============================================================================
FIELDS = [
    ("ra", 4), ("ra_c", 1), ("lane", 2), ("lane_c", 1), ("asrc", 2), ("msel", 4),
    ("op", 4), ("st", 3), ("acc_we", 1),
    ("wmode", 3), ("wa", 4), ("wa_c", 1), ("wl", 2), ("wl_c", 1),
    ("rd", 2), ("rd_word", 2),
    ("wr", 2),
    ("push_free", 1), ("pop_free", 1), ("pop_done", 1), ("pop_attn", 1),
    ("push_cont", 1),
    ("clr_rderr", 1), ("clr_cmd", 1),
    ("conn_ld", 2), ("class_ld", 2),
    ("fl_op", 4), ("chunk_clr", 1), ("chunk_inc", 1), ("blk_set", 1),
    ("linger", 2), ("err_clr", 1), ("ready_set", 1),
    ("take_new", 1), ("take_ctrl", 1), ("resp", 1), ("rel", 1), ("probe", 1),
    ("cmd_done", 1), ("result", 2), ("ev", 5), ("conn_reset", 1),
    ("hold", 1), ("cond", 6), ("inv", 1), ("target", 9),
    ("call", 1), ("tail", 1), ("ret", 1), ("retc", 1), ("dispatch", 1), ("likely", 1),
]

# Fields held in the first block RAM of each copy, 36 bits
ROM_FIELDS = ["target", "cond", "inv", "ra", "ra_c", "lane", "lane_c", "asrc", "wmode", "wa", "wl",
              "acc_we"]

# Second block RAM: the busiest fields as they are, then one code that
# numbers the combinations of the sparse fields.
EXTRA_FIELDS = ["op", "msel", "ev", "rd", "wr", "rd_word", "class_ld", "fl_op", "err_clr", "call",
                "retc", "likely", "ret"]
CODED_FIELDS = ["wa_c", "wl_c", "push_free", "pop_free", "pop_done", "pop_attn", "push_cont",
                "clr_rderr", "clr_cmd", "chunk_clr", "chunk_inc", "blk_set", "ready_set", "take_new",
                "take_ctrl", "resp", "probe", "cmd_done", "conn_reset", "tail", "dispatch", "st",
                "conn_ld", "linger", "rel", "result", "hold"]

ASRC = {"lane": 0, "lane12": 1, "misc": 2}
MSEL = {"ACC": 0, "NEWL3": 1, "CVAL": 2, "CMDINC": 4, "CMDQ": 5, "CMDW0": 6,
        "CMDW1": 7, "FLAGS": 8, "FSLOT": 9, "DSLOT": 10, "ASLOT": 11, "RSLOT": 12}
OP = {"PASS": 0, "ADD": 1, "SUB": 2, "RSUB": 3, "INC": 4, "DEC": 5, "TOPSET": 6,
      "SETST": 7, "RETRY": 8}
ST = {"FREE": 0, "WAITING": 1, "BUSY": 3, "SENT": 4, "ACKED": 5}
WMODE = {"none": 0, "lane": 1, "lane12": 2, "load": 3, "clear": 4}
RD = {"table": 1, "tracker": 2, "fifo": 3}
WR = {"table": 1, "tracker": 2, "rebuild": 3}
CONN = {"cmd": 1, "entry": 2, "acc": 3}
CLASS = {"entry": 1, "zero": 2, "one": 3}
FLAG = {"SET_OPEN": 1, "CLOSE": 2, "INIT_OPEN": 3, "CLR_CONT": 4, "SET_CONT": 5,
        "SET_HU": 6, "CLR_HU_Z": 7, "STAMP": 8, "SWEEP_OFF": 9}
LINGER = {"inc": 1, "dec": 2}
EV = {"ACCEPTED": 0, "DROP_CLOSED": 1, "DROP_QUOTA": 2, "DROP_NOSLOT": 3,
      "DROP_PARITY": 4, "RELEASE": 5, "RETRANSMIT": 6, "CTRL_PARITY": 7,
      "CTRL_STALE": 8, "CTRL_IGNORED": 9, "DONE_UNEXPECT": 10, "OPEN": 11,
      "CLOSE": 12, "RETRY_LIMIT": 13, "CREDIT_STALE": 14, "CMD_REJECT": 15}
CONDS = ["NONE", "ALWAYS", "AZ", "Z", "CARRY", "AHEAD", "GT", "CLOSED", "OPENING",
         "ORDERED", "HU0", "HU1", "HUC", "HUANY", "CONT", "DRAIN", "CAND0", "CANDANY",
         "STAMPEQ", "CLASS", "DOWN", "NEWPAR", "CTRLPAR", "DERRC", "SERR", "CHUNK",
         "RELRDY", "PRBRDY", "LINGER", "EFREE", "EBUSY", "ESENT", "EACKED", "DUEW", "RHIT",
         "KCMD", "KCTRL", "ACCLAST", "FERR", "TCRED", "TNAK", "COPEN", "CCLOSE", "CCFG",
         "RANGE", "NEWDROP", "CTRLBAD", "NOREL", "STOPREL", "SCRUBALL", "BYTEZ", "BADENT"]
COND = {name: index for index, name in enumerate(CONDS)}

# register file words and lanes
R0, R1, R2, R3, E0, E1, T, S, ZW = 0, 1, 2, 3, 4, 5, 8, 9, 15

# ============================================================================
# Program helpers
# ============================================================================
program = []


def label(name):
    program.append(("label", name))


def u(**fields):
    program.append(("op", fields))


def a(word, lane, w12=False, cw=False, cl=False):
    return {"ra": word, "lane": lane, "asrc": ASRC["lane12" if w12 else "lane"],
            "ra_c": int(cw), "lane_c": int(cl)}


def m(name):
    return {"asrc": ASRC["misc"], "msel": MSEL[name]}


def w(word, lane, w12=False, cw=False, cl=False):
    return {"wmode": WMODE["lane12" if w12 else "lane"], "wa": word, "wl": lane,
            "wa_c": int(cw), "wl_c": int(cl)}


def load(word):
    return {"wmode": WMODE["load"], "wa": word}


def clear(word):
    return {"wmode": WMODE["clear"], "wa": word}


def br(cond, target, inv=False):
    return {"cond": cond, "target": target, "inv": int(inv)}


def goto(target):
    return {"cond": "ALWAYS", "target": target}


def op(name, st=None):
    fields = {"op": OP[name]}
    if st is not None:
        fields["st"] = ST[st]
    return fields


def merge(*parts, **extra):
    fields = {}
    for part in parts:
        fields.update(part)
    fields.update(extra)
    return fields


def v(*parts, **extra):
    u(**merge(*parts, **extra))


# ============================================================================
# Program
# ============================================================================
# Branches marked likely are taken in most events of the upset testbench
# traffic, and are fetched ahead on their taken side.

# Rebuild after a core reset: every word of both tables zero, every slot free.
label("rebuild")
v(clear(ZW))
label("rebuild_loop")
v(m("ACC"), op("INC"), acc_we=1, ra=ZW, wr="rebuild", push_free=1, **br("ACCLAST", "rebuild_loop", inv=True))
v(ready_set=1, **goto("idle"))

# The dispatch loads the connection and, for record events, enters loadrec
# with the routine after it as return address.
label("idle")
v(clear(ZW), dispatch=1)

# Connection record in, with the held count of the connection in acc
label("loadrec")
v(rd="table", rd_word=0, err_clr=1, **merge(m("CVAL"), op("PASS"), w(T, 0)))
v(rd="table", rd_word=1)
v(rd="table", rd_word=2, **load(R0))
v(rd="table", rd_word=3, **load(R1))
v(a(R0, 1, w12=True), op("PASS"), acc_we=1, **load(R2))
v(a(R1, 1, w12=True), op("ADD"), acc_we=1, ret=1, **merge(load(R3), br("DERRC", "rec_purge")))
label("rec_derr")
v(clear(R0))
v(ra=R0, wr="table", rd_word=0, **clear(R1))
v(ra=R1, wr="table", rd_word=1, **clear(R2))
v(ra=R2, wr="table", rd_word=2, **clear(R3))
v(ra=R3, wr="table", rd_word=3, conn_reset=1, ret=1)

# Connection record out, last step of every event that changes it
label("storerec")
v(ra=R0, wr="table", rd_word=0, **merge(m("FLAGS"), op("PASS"), w(R3, 3)))
v(ra=R1, wr="table", rd_word=1)
v(ra=R2, wr="table", rd_word=2)
v(ra=R3, wr="table", rd_word=3, **goto("idle"))

# Done of a released slot
label("done")
v(m("DSLOT"), op("PASS"), acc_we=1, pop_done=1, rd="tracker", err_clr=1)
v()
v(load(E0), **br("DERRC", "idle"))
v(ra=E0, likely=1, **br("EBUSY", "done_busy"))
v(ra=E0, **br("EACKED", "done_acked"))
v(ev="DONE_UNEXPECT", **goto("idle"))
label("done_busy")
v(a(E0, 3), op("SETST", "SENT"), w(E0, 3))
v(ra=E0, wr="tracker", **goto("idle"))
label("done_acked")
v(ra=ZW, wr="tracker", push_free=1, linger="dec", **goto("idle"))

# Sweep finding: timeout, or an error to scrub
label("attn")
v(m("ASLOT"), op("PASS"), acc_we=1, pop_attn=1, rd="tracker", err_clr=1)
v()
v(load(E0), **br("DUEW", "attn_due"))
v(br("DERRC", "idle", inv=True))

# Double error in an entry: the entry is cleared, its slot is lost, and the
# owner is searched for on every list. The connection whose head or
# whose entry links to the slot is reset and purged. The sweep is held off
# until the event ends, because in a search and purge of this length it
# would come round to the timeouts of other connections and send them all
# at once after the reset.
v(ra=ZW, wr="tracker", fl_op="SWEEP_OFF", **merge(m("ACC"), op("PASS"), w(S, 0)))
v(a(ZW, 0), op("PASS"), acc_we=1)
label("search_conn")
v(m("ACC"), op("PASS"), w(S, 1), conn_ld="acc", call=1, target="loadrec")
v(class_ld="zero", **br("CLOSED", "search_next"))
label("search_class")
v(a(R0, 1, w12=True, cw=True), op("DEC"), w(T, 3), **br("AZ", "search_class_next"))
v(a(R0, 2, w12=True, cw=True), op("PASS"), acc_we=1)
v(a(S, 0), op("SUB"), **br("Z", "reset_purge"))
label("search_hop")
v(a(T, 3), op("DEC"), w(T, 3), **br("AZ", "search_class_next"))
v(m("ACC"), rd="tracker", err_clr=1)
v()
v(load(E0), **br("BADENT", "search_class_next"))
v(a(E0, 0, w12=True), op("PASS"), acc_we=1)
v(a(S, 0), op("SUB"), **br("Z", "reset_purge"))
v(goto("search_hop"))
label("search_class_next")
v(class_ld="one", **br("CLASS", "search_next"))
v(goto("search_class"))
label("search_next")
v(a(S, 1), op("INC"), acc_we=1, **br("BYTEZ", "idle"))
v(goto("search_conn"))

label("attn_retry")
v(a(E0, 0), op("RETRY"), w(E0, 0), conn_ld="entry", class_ld="entry", **br("RHIT", "resend", inv=True))
v(ev="RETRY_LIMIT")
label("resend")
v(a(E0, 3), op("SETST", "BUSY"), w(E0, 3), **br("RELRDY", "resend_wait", inv=True))
v(ra=E0, wr="tracker")
v(m("ACC"), op("TOPSET"), w(E0, 0))
v(ra=E0, rel=1, hold=1, cond="RELRDY", ev="RETRANSMIT")
v(likely=1, **br("KCTRL", "ctrl_advance"))
v(goto("idle"))

# Uncorrectable SDRAM read of a slot
label("rderr")
v(m("RSLOT"), op("PASS"), acc_we=1, clr_rderr=1, rd="tracker", err_clr=1)
v()
v(load(E0), **br("DERRC", "idle"))
v(ra=E0, **br("EFREE", "idle"))
v(ra=E0, **br("EACKED", "idle"))
v(ra=E0, conn_ld="entry", call=1, target="loadrec")
v(goto("closewalk"))

# Register commands
label("cmd")
v(conn_ld="cmd", clr_cmd=1, likely=1, **br("COPEN", "open"))
v(br("CCLOSE", "close"))
v(br("CCFG", "configure"))
label("cmd_reject")
v(cmd_done=1, result=1, ev="CMD_REJECT", **goto("idle"))
label("cmd_busy")
v(cmd_done=1, result=2, **goto("idle"))

label("open")
v(call=1, target="loadrec")
v(br("CLOSED", "cmd_reject", inv=True))
v(likely=1, **br("DRAIN", "open_range", inv=True))
v(br("LINGER", "cmd_busy"))
label("open_range")
v(call=1, target="range")
v(clear(R0))
v(clear(R1))
v(clear(R2))
v(clear(R3))
v(m("CMDW0"), op("PASS"), w(R2, 2))
v(m("CMDW1"), op("PASS"), w(R2, 3))
v(m("CMDINC"), op("PASS"), w(R3, 0))
v(m("CMDQ"), op("PASS"), w(R3, 2), fl_op="INIT_OPEN", cmd_done=1, result=0, ev="OPEN", **goto("storerec"))

label("range")
v(m("CMDQ"), op("DEC"), **br("RANGE", "cmd_reject"))
v(m("CMDW0"), op("DEC"), **br("RANGE", "cmd_reject"))
v(m("CMDW1"), op("DEC"), **br("RANGE", "cmd_reject"))
v(ret=1)

label("close")
v(call=1, target="loadrec")
v(br("CLOSED", "cmd_reject"))
v(cmd_done=1, result=0, ev="CLOSE", **goto("closewalk"))

label("configure")
v(call=1, target="loadrec")
v(br("CLOSED", "cmd_reject"))
v(call=1, target="range")
v(m("CMDW0"), op("PASS"), w(R2, 2))
v(m("CMDW1"), op("PASS"), w(R2, 3))
v(m("CMDQ"), op("PASS"), w(R3, 2), cmd_done=1, result=0)
v(call=1, tail=1, target="release")

# Free both lists of a connection and close it
label("closewalk")
v(class_ld="zero")
label("cw_class")
v(a(R0, 1, w12=True, cw=True), op("PASS"), w(T, 3), call=1, target="walk")
v(class_ld="one", **br("CLASS", "cw_end"))
v(goto("cw_class"))
label("cw_end")
v(fl_op="CLOSE", **br("KCMD", "storerec"))
label("reset_end")
v(conn_reset=1, **goto("storerec"))

# Free the first T3 entries of the class list, BUSY ones on done
label("walk")
v(a(T, 3), op("DEC"), w(T, 3), retc=1, **br("AZ", "walk"))
v(a(R0, 2, w12=True, cw=True), op("PASS"), acc_we=1, rd="tracker", err_clr=1)
v(a(R0, 1, w12=True, cw=True), op("DEC"), w(R0, 1, w12=True, cw=True))
v(load(E0), **br("BADENT", "walk_bad"))
v(a(E0, 0, w12=True), op("PASS"), w(R0, 2, w12=True, cw=True), **br("EBUSY", "walk_busy"))
v(ra=ZW, wr="tracker", push_free=1, **goto("walk"))
label("walk_busy")
v(a(E0, 3), op("SETST", "ACKED"), w(E0, 3), linger="inc")
v(ra=E0, wr="tracker", **goto("walk"))
label("walk_bad")
v(retc=1, **br("DERRC", "walk", inv=True))

# Reset from a broken list: lists emptied, connection closed and purged
label("reset_purge")
v(fl_op="CLOSE", class_ld="one", **clear(R0))
v(clear(R1), **goto("purge"))

# Control records
label("ctrl_post")
v(a(R3, 0), take_ctrl=1, **br("CTRLBAD", "ctrl_bad"))
v(fl_op="SET_OPEN", **br("TCRED", "credit"))
v(a(R0, 0, cw=True), op("PASS"), acc_we=1)
v(a(R0, 1, w12=True, cw=True), op("SUB"), acc_we=1, **w(T, 2))
v(a(T, 0), op("RSUB"), acc_we=1, **w(T, 3))
v(br("HUC", "ctrl_unrel"))
v(a(R0, 1, w12=True, cw=True), op("PASS"), acc_we=1, **goto("ctrl_range"))
label("ctrl_unrel")
v(a(R2, 0, w12=True, cl=True), op("PASS"), rd="tracker", err_clr=1)
v()
v(load(E0), **br("DERRC", "closewalk"))
v(a(E0, 2), op("PASS"), acc_we=1)
v(a(T, 2), op("SUB"), acc_we=1)
label("ctrl_range")
v(br("TNAK", "nak"))
v(a(T, 3), op("SUB"), likely=1, **br("CARRY", "ack_free"))
label("ctrl_ignored")
v(ev="CTRL_IGNORED", **goto("ctrl_advance"))
label("ack_free")
v(call=1, target="walk")
v(goto("ctrl_advance"))

label("nak")
v(br("DOWN", "ctrl_ignored"))
v(a(T, 3), op("SUB"), **br("GT", "ctrl_ignored", inv=True))
v(a(R0, 2, w12=True, cw=True), op("PASS"), acc_we=1)
label("nak_walk")
v(a(T, 3), op("DEC"), w(T, 3), likely=1, **br("AZ", "nak_found"))
v(m("ACC"), rd="tracker", err_clr=1)
v()
v(load(E0), **br("DERRC", "closewalk"))
v(a(E0, 0, w12=True), op("PASS"), acc_we=1, **goto("nak_walk"))
label("nak_found")
v(m("ACC"), rd="tracker", err_clr=1)
v()
v(load(E0), **br("DERRC", "closewalk"))
v(ra=E0, **br("ESENT", "ctrl_ignored", inv=True))
v(goto("resend"))

label("credit")
v(a(R3, 1), op("PASS"), acc_we=1)
v(a(T, 0), op("RSUB"), likely=1, **br("AHEAD", "credit_set"))
v(a(T, 0), op("RSUB"), **br("Z", "ctrl_advance"))
v(ev="CREDIT_STALE", **goto("ctrl_advance"))
label("credit_set")
v(a(T, 0), op("PASS"), w(R3, 1))
label("ctrl_advance")
v(call=1, tail=1, target="release")

label("ctrl_bad")
v(br("CTRLPAR", "ctrl_parity"))
v(br("CLOSED", "ctrl_ignored_only"))
v(ev="CTRL_STALE", **goto("idle"))
label("ctrl_ignored_only")
v(ev="CTRL_IGNORED", **goto("idle"))
label("ctrl_parity")
v(ev="CTRL_PARITY", **goto("idle"))

# New packet, with acc holding the connection's count of entries
label("new_post")
v(a(R3, 2, w12=True), op("SUB"), take_new=1, rd="fifo", **br("NEWDROP", "new_drop"))
v(a(R0, 3, w12=True, cw=True), op("PASS"), rd="tracker", err_clr=1)
v(m("FSLOT"), op("PASS"), pop_free=1, **merge(w(T, 0), br("FERR", "new_lost")))
v(load(E1))
v(a(R0, 0), op("PASS"), acc_we=1)
v(a(R1, 0), op("ADD"), acc_we=1, **w(E0, 1))
v(a(R0, 0, cw=True), op("PASS"), w(E0, 2))
v(a(R0, 0, cw=True), op("INC"), w(R0, 0, cw=True))
v(a(T, 0), op("TOPSET"), acc_we=1, **w(E0, 0))
v(a(R3, 0), op("PASS"), w(E0, 3))
v(ra=E0, resp=1, ev="ACCEPTED")
v(a(ZW, 0), op("PASS"), w(E0, 0))
v(m("NEWL3"), op("PASS"), w(E0, 3))
v(ra=E0, wr="tracker", **br("DERRC", "new_broken"))
v(a(R0, 1, w12=True, cw=True), op("PASS"), likely=1, **br("AZ", "new_empty"))
v(a(T, 0, w12=True), op("PASS"), w(E1, 0, w12=True))
v(a(R0, 3, w12=True, cw=True), op("PASS"), acc_we=1)
v(ra=E1, wr="tracker", **goto("new_tail"))
label("new_empty")
v(a(T, 0, w12=True), op("PASS"), w(R0, 2, w12=True, cw=True))
label("new_tail")
v(a(T, 0, w12=True), op("PASS"), w(R0, 3, w12=True, cw=True))
v(a(R0, 1, w12=True, cw=True), op("INC"), w(R0, 1, w12=True, cw=True), **br("HUC", "new_release"))
v(a(T, 0, w12=True), op("PASS"), w(R2, 0, w12=True, cl=True), fl_op="SET_HU")
label("new_release")
v(call=1, tail=1, target="release")

label("new_broken")
v(a(R0, 1, w12=True, cw=True), op("PASS"), **br("AZ", "new_empty"))
v(goto("closewalk"))

label("new_drop")
v(clear(E0), **br("NEWPAR", "new_parity"))
v(likely=1, **br("CLOSED", "new_closed"))
v(a(R3, 2, w12=True), op("SUB"), **br("CARRY", "new_quota"))
label("new_lost")
v(clear(E0))
v(ra=E0, resp=1, ev="DROP_NOSLOT", **goto("idle"))
label("new_parity")
v(ra=E0, resp=1, ev="DROP_PARITY", **goto("idle"))
label("new_closed")
v(ra=E0, resp=1, ev="DROP_CLOSED", **goto("idle"))
label("new_quota")
v(ra=E0, resp=1, ev="DROP_QUOTA", **goto("idle"))

# Release routine: at most seven first sends per event
label("release")
v(chunk_clr=1, retc=1, likely=1, **br("NOREL", "release"))
label("rel_loop")
v(br("STOPREL", "rel_stop"))
v(br("ORDERED", "rel_ordered"))
v(class_ld="zero", **br("CAND0", "rel_try"))
v(class_ld="one", **goto("rel_try"))
label("rel_ordered")
v(br("HU0", "rel_o0"))
v(class_ld="one", **goto("rel_try"))
label("rel_o0")
v(class_ld="zero", likely=1, **br("HU1", "rel_try", inv=True))
v(a(R2, 0, w12=True), op("PASS"), rd="tracker", err_clr=1)
v(a(R2, 1, w12=True), op("PASS"), rd="tracker")
v(load(E0))
v(load(E1))
v(a(E0, 1), op("PASS"), acc_we=1)
v(a(E1, 1), op("SUB"), class_ld="zero", **br("AHEAD", "rel_try", inv=True))
v(class_ld="one")
label("rel_try")
v(a(R2, 0, w12=True, cl=True), op("PASS"), acc_we=1, rd="tracker", err_clr=1)
v(m("ACC"), op("PASS"), w(T, 0))
v(load(E0), **br("BADENT", "rel_bad"))
v(a(R0, 0, cw=True), op("PASS"), acc_we=1)
v(a(R0, 1, w12=True, cw=True), op("SUB"), acc_we=1)
v(a(E0, 2), op("RSUB"), acc_we=1)
v(a(R2, 2, w12=True, cl=True), op("SUB"), **br("CARRY", "rel_block"))
v(br("CLASS", "rel_go", inv=True))
v(a(R3, 1), op("PASS"), acc_we=1)
v(a(E0, 2), op("SUB"), **br("AHEAD", "rel_block", inv=True))
label("rel_go")
v(a(E0, 3), op("SETST", "BUSY"), w(E0, 3), **br("RELRDY", "rel_wait", inv=True))
v(a(T, 0), op("PASS"), acc_we=1)
v(a(E0, 0, w12=True), op("PASS"), w(R2, 0, w12=True, cl=True), wr="tracker")
v(a(R0, 3, w12=True, cw=True), op("SUB"), fl_op="CLR_HU_Z")
v(a(T, 0, w12=True), op("PASS"), w(E0, 0))
v(ra=E0, rel=1, hold=1, cond="RELRDY", ev="RELEASE", chunk_inc=1, target="rel_loop")
label("rel_block")
v(blk_set=1, retc=1, **br("ORDERED", "release"))
v(goto("rel_loop"))
label("rel_bad")
v(br("DERRC", "closewalk"))
v(ret=1)
label("rel_stop")
v(retc=1, likely=1, **br("CHUNK", "release", inv=True))
v(retc=1, **br("CANDANY", "release", inv=True))
v(retc=1, **br("CONT", "release"))
v(fl_op="SET_CONT", push_cont=1, ret=1)

# Scrub slot: one connection, its releases and its probe. A closed
# connection without errors is done after its connection word, except in
# every sixteenth pass, which reads all four words.
label("scrub")
v(rd="table", rd_word=3, err_clr=1)
v()
v(load(R3), **br("SCRUBALL", "scrub_all"))
v(goto("idle"))
label("scrub_all")
v(call=1, target="loadrec")
label("scrub_post")
v(likely=1, **br("CLOSED", "scrub_closed"))
v(br("DOWN", "storerec"))
v(br("OPENING", "scrub_stamp"))
v(call=1, target="release")
v(br("CONT", "storerec"))
v(likely=1, **br("HUANY", "storerec", inv=True))
v(br("HU0", "scrub_h0"))
v(a(R0, 1, w12=True), op("PASS"), **br("AZ", "storerec", inv=True))
v(goto("scrub_c1"))
label("scrub_h0")
v(a(R2, 0, w12=True), op("PASS"), acc_we=1)
v(a(R0, 2, w12=True), op("SUB"), **br("Z", "storerec", inv=True))
label("scrub_c1")
v(br("HU1", "scrub_h1"))
v(a(R1, 1, w12=True), op("PASS"), **br("AZ", "storerec", inv=True))
v(goto("scrub_stamp"))
label("scrub_h1")
v(a(R2, 1, w12=True), op("PASS"), acc_we=1)
v(a(R1, 2, w12=True), op("SUB"), **br("Z", "storerec", inv=True))
# The PROBE request is polled instead of held, and dropped when the port
# goes down, because the datapath takes no PROBE while the port is down.
label("scrub_stamp")
v(br("STAMPEQ", "storerec"))
label("scrub_probe")
v(ra=R3, probe=1, fl_op="STAMP", **br("PRBRDY", "storerec"))
v(likely=1, **br("DOWN", "scrub_probe", inv=True))
v(goto("storerec"))

# Continuation of a connection with more to release
label("cont_post")
v(fl_op="CLR_CONT", call=1, tail=1, target="release")

# Purge of a connection reset by a double error
# A broken link leaves entries of the connection on no list, so every slot
# is read, from 4095 down, and each live entry of the connection is freed,
# BUSY ones on done. A broken entry is left to the sweep. T0 names the slot
# being read and acc the one after it, so a match first steps acc back.
# The class register tells the two callers apart at the end: a reset from
# the lists arrives with class 1, a record error with class 0.
label("rec_purge")
v(class_ld="zero")
label("purge")
v(a(ZW, 0), op("DEC"), w(T, 0), fl_op="SWEEP_OFF")
v(a(T, 0, w12=True), op("PASS"), acc_we=1, rd="tracker")
label("purge_step")
v(a(T, 0, w12=True), op("DEC"), w(T, 0, w12=True), err_clr=1, **br("AZ", "purge_last"))
v(a(T, 0, w12=True), op("PASS"), acc_we=1, rd="tracker", **merge(load(E0), br("BADENT", "purge_step")))
v(m("ACC"), op("INC"), acc_we=1)
label("purge_entry")
v(ra=E0, **br("EBUSY", "purge_busy"))
v(ra=E0, **br("EACKED", "purge_next"))
v(ra=ZW, wr="tracker", push_free=1, **goto("purge_next"))
label("purge_busy")
v(a(E0, 3), op("SETST", "ACKED"), w(E0, 3), linger="inc")
v(ra=E0, wr="tracker")
label("purge_next")
v(m("ACC"), op("PASS"), **br("AZ", "purge_end"))
v(a(T, 0, w12=True), op("PASS"), acc_we=1, rd="tracker", **goto("purge_step"))
label("purge_last")
v(load(E0), **br("BADENT", "purge_end"))
v(goto("purge_entry"))
label("purge_end")
v(br("CLASS", "reset_end"))
v(goto("rec_derr"))

# Scrub slot of a closed connection
label("scrub_closed")
v(likely=1, **br("SERR", "idle", inv=True))
v(goto("storerec"))

# A release waits for room before it changes the entry, and gives up once the
# port is down, because no send starts then. Only the engine fills the queue,
# so the hold on RELRDY that follows passes at once. A timeout waits ahead of
# its RETRY step, so a given-up retransmission leaves the retry count alone.
label("attn_due")
v(likely=1, **br("RELRDY", "attn_retry"))
v(likely=1, **br("DOWN", "attn_due", inv=True))
v(goto("idle"))
label("resend_wait")
v(likely=1, **br("DOWN", "resend", inv=True))
v(br("KCTRL", "ctrl_ignored"))
v(goto("idle"))
label("rel_wait")
v(likely=1, **br("DOWN", "rel_go", inv=True))
v(goto("rel_loop"))

# ============================================================================
# Assembly
# ============================================================================
ENUMS = {"asrc": None, "wmode": WMODE, "rd": RD, "wr": WR, "conn_ld": CONN,
         "class_ld": CLASS, "fl_op": FLAG, "linger": LINGER}
ENTRIES = ["done", "rderr", "cmd", "attn", "idle", "loadrec", "scrub", "ctrl_post", "new_post", "cont_post", "storerec"]


def assemble():
    labels = {}
    words = []
    for kind, item in program:
        if kind == "label":
            if item in labels:
                raise SystemExit("label %s defined twice" % item)
            labels[item] = len(words)
        else:
            words.append(dict(item))
    width = dict(FIELDS)
    for address, fields in enumerate(words):
        for name, value in list(fields.items()):
            if name not in width:
                raise SystemExit("word %d: unknown field %s" % (address, name))
            if name == "target":
                if value not in labels:
                    raise SystemExit("word %d: unknown label %s" % (address, value))
                value = labels[value]
            elif name == "cond":
                value = COND[value]
            elif name == "ev":
                value = 16 | EV[value]
            elif name in ENUMS and ENUMS[name] and isinstance(value, str):
                value = ENUMS[name][value]
            if not 0 <= value < (1 << width[name]):
                raise SystemExit("word %d: %s=%d does not fit" % (address, name, value))
            fields[name] = value
    predict(words)
    check_loads(words)
    check_free_slot(words)
    zero_tests = {COND[name] for name in ("Z", "GT", "AHEAD", "BYTEZ")}
    field_ops = {OP[name] for name in ("TOPSET", "SETST", "RETRY")}
    for address, fields in enumerate(words):
        if fields.get("cond") == COND["RANGE"] and fields.get("op") != OP["DEC"]:
            raise SystemExit("word %d: RANGE is tested on a decrement only" % address)
        # the incarnation is compared with the operand register
        if fields.get("cond") == COND["CTRLBAD"] and fields.get("asrc", 0) != ASRC["lane"]:
            raise SystemExit("word %d: CTRLBAD takes a whole register-file lane" % address)
        # the zero flags come from the adder inputs and ignore the replaced bits
        if fields.get("op", 0) in field_ops and (fields.get("cond") in zero_tests or
                                                 fields.get("fl_op") == FLAG["CLR_HU_Z"]):
            raise SystemExit("word %d: zero flag tested after a field operation" % address)
    return words, labels


def successors(address, fields):
    """Next addresses when the condition is true and when it is false."""
    target = fields.get("target", 0)
    if fields.get("dispatch"):
        return None, None
    if fields.get("hold"):
        return (target if target else address + 1), address
    if fields.get("ret"):
        fall = None
    else:
        fall = target if fields.get("call") else address + 1
    if not fields.get("cond"):
        return fall, fall
    taken = None if fields.get("retc") else target
    if fields["cond"] == COND["ALWAYS"]:
        return (fall, fall) if fields.get("inv") else (taken, taken)
    if fields.get("inv"):
        return fall, taken
    return taken, fall


# A conditional step is fetched ahead on the side it is expected to take: a
# hold step on its way out, an unconditional jump taken, a branch marked
# likely taken and any other branch not taken.
def predict(words):
    for address, fields in enumerate(words):
        if fields.get("cond") == COND["ALWAYS"] and not fields.get("hold"):
            fields.setdefault("likely", 1)
        # the engine jumps to the target of a hold step on its way out
        if fields.get("hold") and not fields.get("target"):
            fields["target"] = address + 1
        if fields.get("call") and fields.get("cond"):
            raise SystemExit("word %d: a call takes no condition" % address)


def expected(address, fields):
    """The successor that is fetched ahead, or None when both are equal."""
    true_next, false_next = successors(address, fields)
    if true_next == false_next:
        return None
    if fields.get("hold"):
        return true_next
    taken = false_next if fields.get("inv") else true_next
    fall = true_next if fields.get("inv") else false_next
    return taken if fields.get("likely") else fall


# A step that loads a read word takes the word of the read issued two steps
# earlier. When the step between them reads as well and reaches the loading
# step only after a refetch, the loading step would see the newer read.
def check_loads(words):
    word_conds = {COND[name] for name in ("DUEW", "BADENT", "SCRUBALL", "FERR")}
    for address, fields in enumerate(words):
        if not fields.get("rd"):
            continue
        true_next, false_next = successors(address, fields)
        if true_next == false_next:
            continue
        ahead = expected(address, fields)
        for other in (true_next, false_next):
            if other is None or other == ahead or other >= len(words):
                continue
            step = words[other]
            if (step.get("wmode") == WMODE["load"] or step.get("msel") == MSEL["FSLOT"] or
                    step.get("cond") in word_conds):
                raise SystemExit("word %d: read followed by a refetched load at word %d" % (address, other))


# A popped slot is taken from the read word of the free-slot read two steps
# earlier. The step between them must not branch, because a refetch there
# lets its own read replace the slot before the pop.
def check_free_slot(words):
    for address, fields in enumerate(words):
        takes = (fields.get("pop_free") or fields.get("cond") == COND["FERR"] or
                 (fields.get("asrc") == ASRC["misc"] and fields.get("msel") == MSEL["FSLOT"]))
        if not takes:
            continue
        if address < 2 or words[address - 2].get("rd") != RD["fifo"] or words[address - 1].get("cond"):
            raise SystemExit("word %d: free slot not taken two plain steps after its read" % address)


def banner(name, text):
    return ["// " + "=" * 76, "// %s  %s" % (name, text), "// " + "=" * 76,
            "// Written by gen_microcode.py, edit the program there.", ""]


def pack(fields, layout):
    value = 0
    for name, size in layout:
        value = (value << size) | fields.get(name, 0)
    return value


def code_words(words):
    codes = {(0,) * len(CODED_FIELDS): 0}
    for fields in words:
        combination = tuple(fields.get(name, 0) for name in CODED_FIELDS)
        codes.setdefault(combination, len(codes))
    size = max(1, (len(codes) - 1).bit_length())
    return codes, size


def store_lines(name, words, layout):
    bits = sum(size for _, size in layout)
    lines = ["    initial begin",
             "        for (index = 0; index < 512; index = index + 1)",
             "            %s[index] = %d'd0;" % (name, bits)]
    for address, fields in enumerate(words):
        value = pack(fields, layout)
        if value:
            lines.append("        %s[%d] = %d'h%x;" % (name, address, bits, value))
    lines.append("    end")
    return lines


def emit(words, labels, folder):
    width = dict(FIELDS)
    codes, code_size = code_words(words)
    held = ROM_FIELDS + EXTRA_FIELDS + CODED_FIELDS
    logic = [(name, size) for name, size in FIELDS if name not in held]
    rom = [(name, width[name]) for name in ROM_FIELDS]
    extra = [(name, width[name]) for name in EXTRA_FIELDS] + [("code", code_size)]
    coded = [(name, width[name]) for name in CODED_FIELDS]
    bits = sum(size for _, size in rom)
    extra_bits = sum(size for _, size in extra)
    for layout_bits in (bits, extra_bits):
        if layout_bits > 36:
            raise SystemExit("block RAM fields take %d bits, more than 36" % layout_bits)
    for fields in words:
        fields["code"] = codes[tuple(fields.get(name, 0) for name in CODED_FIELDS)]
    if pack(words[0], extra):
        raise SystemExit("word 0 must hold no field of the second block RAM")

    if logic:
        raise SystemExit("fields %s are held in no block RAM" % ", ".join(name for name, _ in logic))
    lines = banner("lean_microcode_rom.v", "Control store of the lean engine in block RAM (generated)")
    lines.append("module lean_microcode_rom (")
    lines.append("    input  wire        clk,")
    lines.append("    input  wire        rst,")
    lines.append("    input  wire [8:0]  address,")
    lines.append("    input  wire        load,")
    ports = ["    output wire %-7s %s" % ("[%d:0]" % (size - 1) if size > 1 else "", name)
             for name, size in rom + extra[:-1]]
    ports += ["    output reg  %-7s %s" % ("[%d:0]" % (size - 1) if size > 1 else "", name)
              for name, size in coded]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    lines.append("    reg [%d:0] store [0:511];" % (bits - 1))
    lines.append("    reg [%d:0] extra_store [0:511];" % (extra_bits - 1))
    lines.append("    reg [%d:0] control_read;" % (bits - 1))
    lines.append("    reg [%d:0] extra_read;" % (extra_bits - 1))
    lines.append("    reg [%d:0] control;" % (bits - 1))
    lines.append("    reg [%d:0] extra;" % (extra_bits - 1))
    lines.append("    wire [%d:0] code;" % (code_size - 1))
    lines.append("")
    lines.append("    integer index;")
    lines.append("")
    lines += store_lines("store", words, rom)
    lines.append("")
    lines += store_lines("extra_store", words, extra)
    lines.append("")
    lines.append("    always @(posedge clk) begin")
    lines.append("        control_read <= store[address];")
    lines.append("        extra_read   <= extra_store[address];")
    lines.append("    end")
    lines.append("")
    lines.append("    // The block RAM output is slow, so the word is held in flip-flops and")
    lines.append("    // taken from there. Reset clears the strobes at once, as they act")
    lines.append("    // outside the copy.")
    lines.append("    always @(posedge clk or posedge rst)")
    lines.append("        if (rst) begin")
    lines.append("            control <= %d'd0;" % bits)
    lines.append("            extra   <= %d'd0;" % extra_bits)
    lines.append("        end else if (load) begin")
    lines.append("            control <= control_read;")
    lines.append("            extra   <= extra_read;")
    lines.append("        end")
    lines.append("")
    lines.append("    assign {%s} = control;" % ", ".join(name for name, _ in rom))
    lines.append("    assign {%s} = extra;" % ", ".join(name for name, _ in extra))
    lines.append("")
    lines.append("    // Sparse fields")
    lines.append("    always @* begin")
    for name, size in coded:
        lines.append("        %-10s = %d'd0;" % (name, size))
    lines.append("        case (code)")
    for combination, number in sorted(codes.items(), key=lambda item: item[1]):
        if not number:
            continue
        body = " ".join("%s = %d'd%d;" % (name, width[name], value)
                        for name, value in zip(CODED_FIELDS, combination) if value)
        lines.append("            %d'd%d: begin %s end" % (code_size, number, body))
    lines.append("            default: ;")
    lines.append("        endcase")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(folder, "lean_microcode_rom.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def emit_entries(labels, path):
    lines = ["// " + "=" * 76,
             "// lean_entries.vh  Codes and routine addresses of the lean microcode (generated)",
             "// " + "=" * 76,
             "// Written by gen_microcode.py.", ""]
    for name in ENTRIES:
        lines.append("localparam [8:0] ENTRY_%-6s = 9'd%d;" % (name.upper(), labels[name]))
    for name in CONDS:
        lines.append("localparam [5:0] C_%-8s = 6'd%d;" % (name, COND[name]))
    for name, value in sorted(MSEL.items(), key=lambda item: item[1]):
        lines.append("localparam [3:0] M_%-7s = 4'd%d;" % (name, value))
    for name, value in sorted(OP.items(), key=lambda item: item[1]):
        lines.append("localparam [3:0] OP_%-6s = 4'd%d;" % (name, value))
    for table, prefix in ((WMODE, "WM"), (RD, "RD"), (WR, "WR"), (CONN, "CONN"), (CLASS, "CLASS"),
                          (FLAG, "FL"), (LINGER, "LINGER")):
        for name, value in sorted(table.items(), key=lambda item: item[1]):
            lines.append("localparam %s_%-10s = %d;" % (prefix, name.upper(), value))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    words, labels = assemble()
    if len(words) > 512:
        raise SystemExit("program of %d words exceeds the 512-word store" % len(words))
    emit(words, labels, folder)
    emit_entries(labels, os.path.join(folder, "lean_entries.vh"))
    print("%d words" % len(words))


if __name__ == "__main__":
    main()
