from . import arith, equalizer, ingest, link, signals, transform
from .arith import R, sat16, bits, rev, twiddle
from .equalizer import Record
from .link import Beat, lane_tones, link_order, tone_data
from .rfe import LineSymbol, Rfe, process
