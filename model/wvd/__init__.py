# ------------------------------------------------------------------------------
# __init__.py
# Emporia-WVD reference model package
# ------------------------------------------------------------------------------

from .decoder import assemble_frames, decode_beats, decode_stream
from .encoder import encode_pair
from .stream import Config

__all__ = ["Config", "assemble_frames", "decode_beats", "decode_stream", "encode_pair"]
