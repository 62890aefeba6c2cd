# ============================================================================
# __init__.py : Poteau-QKV reference model
# ============================================================================

from .arithmetic import (advance_entry, make_scale, mac, requantize, rotate, round_half_even,
                         round_to_odd, saturate, split_scale)
from .block import Block, Reseed, kv_address, run_sequence
from .casefile import Case, read_case, render_case, write_case
from .header import Descriptor, Flags, Header, pack_header, parse_header
from .stimulus import ActivationSource, WeightSource, xorshift32
from .tables import state_tables, step_tables
