# ---------------------------------------------------------------
# load_layout_routed_without_spef.sh    Routed layout without its extraction
# ---------------------------------------------------------------

# A routed layout given without CHECK_SPEF must stop the loader, so that no
# check falls back on the layout tool's own extraction.
source tests/checks/common.sh

routed=$BUILD/final.odb
test -f "$routed" || { echo "$routed is missing, so the case cannot run"; exit 1; }

expect_fail 'is routed but CHECK_SPEF names no extraction' \
    env CHECK_DB="$routed" CHECK_SPEF= STAGE_TABLE=$WORK/routed_stage_slack.txt "$PNR" -exit scripts/stage_slack.tcl
