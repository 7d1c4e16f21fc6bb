{"top": "gating_case", "files": ["rtl/gating_case.sv"], "inc": []}
