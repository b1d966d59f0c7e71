from .arith import Events, round2, saturate
from .transform import (
    ADST, AV1, DCT, FLIPADST, H264, HEVC, IDENTITY, VP9, WHT,
    Params, legal, make_params, pass_geometry, pass_vector, pass_vectors, transform_unit,
    transform_unit_checked,
)
from .stream import run_stream, run_stream_detail
