import os
import pathlib
import re

PACKAGE = pathlib.Path(os.environ.get("SOA_TABLES_PKG",
                                      pathlib.Path(__file__).resolve().parent.parent / "rtl" / "soa_tables_pkg.sv"))


def parse(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    constants = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (-?\d+);", text)}
    arrays = {}
    for name, body in re.findall(r"localparam logic (?:signed )?\[\d+:0\] (\w+) \[0:\d+\] = '\{([^}]*)\};", text):
        arrays[name] = tuple(int(v) for v in body.replace("\n", " ").split(",") if v.strip())
    return constants, arrays


_constants, _arrays = parse()
globals().update(_constants)

FFT_SHIFTS = (FFT_SHIFT,) * 4  # noqa: F821
IFFT_SHIFTS = (IFFT_SHIFT_S0, IFFT_SHIFT_S1, IFFT_SHIFT_S2, IFFT_SHIFT_S3)  # noqa: F821
TW_RE = _arrays["TW_RE"]
TW_IM = _arrays["TW_IM"]
CORDIC_ATAN = _arrays["CORDIC_ATAN"]


def proto(taps):
    return _arrays["PROTO_T%d" % taps]
