{
  "top": "pcr_bank",
  "files": [
    "rtl/bank/pcr_ring_sram.v",
    "rtl/bank/pcr_table_sram.v",
    "rtl/bank/pcr_bank_rrq.v",
    "rtl/bank/pcr_bank_return.v",
    "rtl/bank/pcr_bank_ring.v",
    "rtl/bank/pcr_bank_table.v",
    "rtl/bank/pcr_bank.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/pcr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "flow/sdc/pcr_bank.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}