include = ["signoff/lenana_txf.toml"]
name = "lenana_txf_running"
[power]
from_ns = 1087.7
to_ns = 3146.6
