import sys

import numpy as np

sys.path.insert(0, sys.argv[1])
from make_cases import Segment, stereo_frame, write_case  # noqa: E402

rng = np.random.default_rng(1024)
frame = stereo_frame(rng, 1024, 8, seed=0x5EED1234, dx=2, dy=-1, offset16=200, slope_x=-3, slope_y=20)
write_case(sys.argv[2], "frame_1024x8", [Segment([frame])], np.random.default_rng(0), 3)
