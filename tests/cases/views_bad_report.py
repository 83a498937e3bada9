"""Bad input for views-check: sign-off's report with the func SS setup figure 5 ps too high and the hold figure gone."""
import json
import sys

report = json.load(open(sys.argv[1]))
figures = report["figures"]
figures["setup_slack_func_SS_ns"] += 0.005
del figures["hold_slack_func_SS_ns"]
json.dump({"name": report["name"], "figures": figures}, open(sys.argv[2], "w"), indent=1)
