{
  "top": "bad_top",
  "files": ["bad_top.sv"],
  "reset": {"port": "mrst_n", "active": "low", "sync": false},
  "more_resets": []
}
