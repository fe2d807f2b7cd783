# Sourced by the own simulation checks. The kit models the RVT cells only.
# The other flavors behave alike, so each gets a renamed copy in FOLDER/cells.
cell_models() {
  local folder=$1
  local cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local model flavor
  mkdir -p "$folder/cells"
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    for flavor in R L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$folder/cells/${flavor}_$(basename "$model")"
    done
  done
}
