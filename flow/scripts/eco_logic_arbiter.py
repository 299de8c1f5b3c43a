# The bank's arbiter, stall and toggle terms of the base and ECO revisions, on register values
GROUPS = 4
BUFFERS = 8


def _bits(value, name, width, ones):
    return [value(name % bit) for bit in range(width)]


def _greater(a, b, ones):
    """a > b for unsigned bit lists, least significant bit first"""
    greater = 0
    equal = ones
    for bit in range(max(len(a), len(b)) - 1, -1, -1):
        x = a[bit] if bit < len(a) else 0
        y = b[bit] if bit < len(b) else 0
        greater |= equal & x & (ones ^ y)
        equal &= ones ^ (x ^ y)
    return greater


def terms(value, ones):
    """value(register) gives that RTL register's vector; returns name -> vector"""
    t = {}
    pass_valid = value("pass_valid")
    reset = value("reset")
    t["reset"] = reset
    t["pass_valid"] = pass_valid
    for i in range(BUFFERS):
        packer = "g_packer[%d].u_packer." % i
        room = _bits(value, packer + "room[%d]", 5, ones)
        fill = _bits(value, packer + "fill[%d]", 5, ones)
        count = [value("pass_count[%d]" % (4 * i + bit)) for bit in range(4)]
        first_full = value(packer + "first_count[3]")
        blocked = value(packer + "blocked")
        dirty = value(packer + "first_dirty")
        closed = (fill[3] | fill[4]) & (ones ^ first_full)
        t["first_full", i] = first_full
        t["closed", i] = closed
        t["writes_word", i] = first_full | closed
        t["full_want", i] = first_full & (ones ^ blocked)
        t["partial_want", i] = (ones ^ first_full) & (dirty | closed) & (ones ^ blocked)
        t["asks", i] = t["full_want", i] | t["partial_want", i]
        t["over", i] = _greater(count, room, ones)
        t["urgent", i] = pass_valid & t["over", i]
    conflict = 0
    for g in range(GROUPS):
        m, o = g, g + GROUPS
        toggle = value("toggle[%d]" % g)
        any_full = t["full_want", m] | t["full_want", o]
        for i in (m, o):
            t["request", i] = (any_full & t["full_want", i]) | ((ones ^ any_full) & t["partial_want", i])
        request_m, request_o = t["request", m], t["request", o]
        after_last = request_o & (ones ^ toggle)
        t["grant", m] = request_m & (ones ^ after_last)
        t["grant", o] = request_o & ((ones ^ toggle) | (ones ^ request_m))
        t["both", g] = request_m & request_o
        t["conflict_group", g] = t["full_want", m] & t["full_want", o]
        conflict |= t["conflict_group", g]
        for i in (m, o):
            t["urgent_request", i] = t["urgent", i] & t["asks", i]
        urgent_m, urgent_o = t["urgent_request", m], t["urgent_request", o]
        # MAJ(grant, own urgent request, not the other's)
        for i, own, other in ((m, urgent_m, urgent_o), (o, urgent_o, urgent_m)):
            b, n = t["grant", i], ones ^ other
            t["eco_grant", i] = (b & own) | (b & n) | (own & n)
        both = t["both", g]
        t["toggle_next", g] = (both & t["grant", o]) | ((ones ^ both) & toggle)
        t["eco_toggle_next", g] = (both & t["eco_grant", o]) | ((ones ^ both) & toggle)
        t["toggle_d", g] = (ones ^ reset) & t["toggle_next", g]
        t["eco_toggle_d", g] = (ones ^ reset) & t["eco_toggle_next", g]
    t["conflict"] = conflict
    write_index = [value("u_file_end_queue.write_index[%d]" % bit) for bit in range(3)]
    read_index = [value("u_file_end_queue.read_index[%d]" % bit) for bit in range(3)]
    queue_full = (ones ^ (write_index[0] ^ read_index[0])) & (ones ^ (write_index[1] ^ read_index[1])) & \
        (write_index[2] ^ read_index[2])
    t["queue_full"] = queue_full
    t["file_end"] = pass_valid & value("pass_last") & queue_full
    overflow = 0
    eco_overflow = 0
    for i in range(BUFFERS):
        t["retire", i] = t["grant", i] & t["writes_word", i]
        t["eco_retire", i] = t["eco_grant", i] & t["writes_word", i]
        t["would_overflow", i] = t["urgent", i] & (ones ^ (t["grant", i] & t["writes_word", i]))
        overflow |= t["would_overflow", i]
        # an urgent member that asks for nothing, or two urgent members
        eco_overflow |= t["urgent", i] & (ones ^ t["asks", i])
    for g in range(GROUPS):
        eco_overflow |= t["urgent", g] & t["urgent", g + GROUPS]
    t["overflow"] = overflow
    t["eco_overflow"] = eco_overflow
    t["hold"] = conflict | overflow | t["file_end"]
    t["eco_hold"] = eco_overflow | t["file_end"]
    t["enable"] = reset | (ones ^ t["hold"])
    t["eco_enable"] = reset | (ones ^ t["eco_hold"])
    t["take"] = pass_valid & (ones ^ t["hold"])
    t["eco_take"] = pass_valid & (ones ^ t["eco_hold"])
    return t
