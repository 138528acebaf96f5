# Metal revision 1 (release 1.3): STATUS.UNDERRUN and CTRL.CLEAR_UNDERRUN on spare cells
#
# Each signal is a net of the base layers, named by its function of the base's registers (R) and
# ports (P). The plan looks for a net with that function and takes the one nearest the group.
# Each gate is a spare of its cluster's group, and a cluster takes the group nearest the nets it
# reads. Read by scripts/metal_plan.py.

REVISION_BITS = [0]

# Chance of a 1 in the random states, for registers whose decodes would rarely fire otherwise
BIAS = {
    r'u_csr\.u_axi\.req_addr\[([5-9]|1[0-2])\]': 0.05,
    r'u_csr\.u_axi\.req_valid': 0.7,
}


def field(prefix, low, high):
    return [R(f'{prefix}[{bit}]') for bit in range(low, high + 1)]


def none_of(bits):
    result = ~0
    for bit in bits:
        result &= ~bit
    return result


def address():
    return {bit: R(f'u_csr.u_axi.req_addr[{bit}]') for bit in range(2, 13)}


def register_error():
    # the register decode's error term as txf_csr computes it, for reads and writes
    addr = address()
    region = none_of([addr[10], addr[11], addr[12]])
    mapped = region & none_of([addr[bit] for bit in range(5, 10)]) & ~(addr[4] & (addr[3] | addr[2]))
    write = R('u_csr.u_axi.req_write')
    index = {value: (addr[2] if value & 1 else ~addr[2]) & (addr[3] if value & 2 else ~addr[3])
             & (addr[4] if value & 4 else ~addr[4]) for value in range(8)}
    strobe = R('u_csr.u_axi.req_wstrb[0]')
    merged = [(strobe & R(f'u_csr.u_axi.req_wdata[{bit}]')) | (~strobe & R(f'u_csr.pitch[{bit}]'))
              for bit in range(8)]
    legal = none_of(merged) | merged[3] | merged[4] | merged[5] | merged[6] | merged[7]
    active = R('u_csr.enable') | R('u_sequencer.running')
    write_error = (index[2] & (active | ~legal)) | (index[3] & active) \
        | index[1] | index[4] | index[5] | index[6] | index[7]
    return ~mapped | (write & write_error)


def region():
    addr = address()
    return none_of([addr[10], addr[11], addr[12]])


SIGNALS = {
    # set: a data word offered while the gearbox lacks its rows
    'tok_valid': lambda: R('u_sequencer.tok_valid'),
    'tok_fire_n': lambda: ~(R('u_sequencer.tok_valid')
                            & (R('u_sequencer.tok_insert') | R('u_gearbox.gbx_ready'))),
    # clear: CTRL written with byte 0, out of configuration reset, and bit 1 set
    'ctrl_load': lambda: (R('u_csr.u_axi.req_valid') & region() & R('u_csr.u_axi.req_write')
                          & ~register_error() & none_of([R(f'u_csr.u_axi.req_addr[{bit}]') for bit in (2, 3, 4)])
                          & R('u_csr.u_axi.req_wstrb[0]'))
                         | ~(R('u_cfg_reset_sync.stage2_n') | P('test_mode')),
    'cfg_reset': lambda: ~(R('u_cfg_reset_sync.stage2_n') | P('test_mode')),
    'wdata_1_n': lambda: ~R('u_csr.u_axi.req_wdata[1]'),
    # synchronous reset of the core domain
    'core_reset_n': lambda: R('u_core_reset_sync.stage2_n') | P('test_mode'),
}


def status_read():
    # a register access without error at index 1, which only a read can be
    addr = address()
    return R('u_csr.u_axi.req_valid') & region() & ~register_error() & addr[2] & ~addr[3] & ~addr[4]


# Signals chosen together: two nets that are 0 and two that are 1 whenever the function is 1, and
# whose AND, so taken, is the function. Synthesis decodes the read differently in each grade, so
# the plan searches the decode's nets near the cell named last.
CHOICES = [((('status_term_a', 0), ('status_term_b', 0), ('status_term_c', 1), ('status_term_d', 1)),
            status_read, 'u_csr.rsp_rdata[3]')]

# cluster, master, output signal, inputs; the flop's output is QN
# The write decode that the clear reads (ctrl_load) is the slowest input, so it enters at the last
# gate: next = ctrl_load ? out of reset and (set or flag and no clear) : out of reset and (set or flag).
GATES = [
    # The set taps nets of the token path, which is the block's slowest, so its gate takes the group
    # nearest them and keeps their added wire short.
    ('set', 'NAND2x1', 'underrun_set_n', {'A': 'tok_valid', 'B': 'tok_fire_n'}),
    ('flag', 'INVx2', 'underrun_set', {'A': 'underrun_set_n'}),
    ('flag', 'NAND2x1', 'underrun_kept', {'A': 'underrun_n', 'B': 'underrun_set_n'}),
    ('flag', 'NAND2x1', 'underrun_keep_n', {'A': 'core_reset_n', 'B': 'underrun_kept'}),
    ('flag', 'NOR2x1', 'underrun_clear_early', {'A': 'cfg_reset', 'B': 'wdata_1_n'}),
    # hold delay: the cfg_clk registers launch about 55 ps of insertion ahead of the spare flop's leaf at FF
    ('flag', 'BUFx2', 'underrun_clear_delayed', {'A': 'underrun_clear_early'}),
    ('flag', 'INVx1', 'underrun_clear_delayed_n', {'A': 'underrun_clear_delayed'}),
    ('flag', 'INVx1', 'underrun_clear_enable', {'A': 'underrun_clear_delayed_n'}),
    ('flag', 'NOR2x1', 'underrun_cleared', {'A': 'underrun_n', 'B': 'underrun_clear_enable'}),
    ('flag', 'OAI21x1', 'underrun_written_n', {'A1': 'underrun_set', 'A2': 'underrun_cleared', 'B': 'core_reset_n'}),
    ('flag', 'AOI21x1', 'underrun_next', {'A1': 'ctrl_load', 'A2': 'underrun_written_n', 'B': 'underrun_keep_n'}),
    ('flag', 'DFFHQNx1', 'underrun_n', {'D': 'underrun_next'}),
    ('read', 'NOR2x1', 'underrun_status', {'A': 'underrun_n', 'B': 'status_term_a'}),
    ('read', 'NAND2x1', 'status_select_n', {'A': 'status_term_c', 'B': 'status_term_d'}),
    ('read', 'NOR2x1', 'status_select', {'A': 'status_term_b', 'B': 'status_select_n'}),
    ('read', 'AO22x1', 'status_bit_3', {'A1': 'underrun_status', 'A2': 'status_select',
                                        'B1': 'status_bit_3_base', 'B2': 'status_bit_3_base'}),
]

# register that the flop stands for, in the resynthesized netlist
REGISTERS = {'underrun_n': 'u_csr.underrun'}

# existing pins moved to a new signal; the net they leave becomes the named signal
REWIRE = [('u_csr.rsp_rdata[3]', 'D', 'status_bit_3', 'status_bit_3_base')]
