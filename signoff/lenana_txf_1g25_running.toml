include = ["signoff/lenana_txf_1g25.toml"]
name = "lenana_txf_1g25_running"
[power]
from_ns = 978.8
to_ns = 2831.6
