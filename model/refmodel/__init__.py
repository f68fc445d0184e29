# ============================================================================
# __init__.py  Transport reference model package
# ============================================================================
"""Reference model of the readout transport endpoint.

Modules:

=============  ==========================================================
engine         admission engine and retransmit tracker of one port
peer           far-end peer that delivers, acknowledges and checks
frames         front-end frames, 8b/10b, transport header, Ethernet
stimulus       seeded $readmemh stimulus for the top-level testbench
replay         ``python3 -m refmodel.replay --events trace.txt``
=============  ==========================================================

Only the standard library is used.  Put the model folder on PYTHONPATH.
"""

from .engine import Config, Engine, NewResult, Probe, Release
from .peer import Peer, PeerError

__all__ = ["Config", "Engine", "NewResult", "Probe", "Release", "Peer", "PeerError"]
