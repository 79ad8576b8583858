#!/usr/bin/env bash
# ============================================================================
# handoff.sh  Hand-off folder of both levels with its manifest
# ============================================================================

set -euo pipefail

out=build/handoff
work=build/handoff_work
partition=${HANDOFF_PARTITION:?}
threads=${HANDOFF_THREADS:?}
read -r -a levels <<< "${HANDOFF_LEVELS:-}"
if (( ${#levels[@]} == 0 )); then
  echo "HANDOFF FAIL: no level named in HANDOFF_LEVELS"
  exit 1
fi
echo "handoff of levels ${levels[*]}"

# A level's setting from handoff.mk
setting() {
  local name="HANDOFF_$1_$2"
  printf '%s' "${!name:-}"
}

# ============================================================================
# Checks
# ============================================================================

problems=()

problem() {
  problems+=("$1")
}

need() {
  local file
  for file; do
    if [[ ! -f $file ]]; then
      problem "missing $file"
    fi
  done
}

# A file older than one that it is made from
not_older() {
  local file=$1 source
  shift
  for source; do
    if [[ -f $file && -f $source && $source -nt $file ]]; then
      problem "stale $file: older than $source"
    fi
  done
}

# A folder that make is still writing has a checkpoint older than its
# stamp (the stage is running), or a checkpoint whose hash differs from the
# one that the next stage's stamp took (the next stage is still to run)
check_stamps() {
  local folder=$1 design=$2 stamp name output hash path
  if [[ ! -d $folder/stamps ]]; then
    problem "no stamps in $folder, so whether its run is complete cannot be told"
    return 0
  fi
  for stamp in "$folder"/stamps/*; do
    name=$(basename "$stamp")
    # The ECO's patch stage writes its own checkpoint, its antenna stage the
    # repair stage's, and the top after the ECO only its GDS
    case $name in
      1_synth)      output=$folder/1_synth.v ;;
      eco_patch)    output=$folder/9_eco_patch.odb ;;
      eco_sizing)   output=$folder/9_eco_sized.odb ;;
      eco_antennas) output=$folder/9_eco.odb ;;
      10_final_gds) output=$folder/10_final.gds ;;
      views)        output=$folder/views/$design.lef ;;
      *)            output=$folder/$name.odb ;;
    esac
    if [[ ! -f $output ]]; then
      problem "missing $output, the checkpoint of $stamp"
    elif [[ $stamp -nt $output ]]; then
      problem "stale $output: older than $stamp, its stage is being run"
    fi
    while read -r hash path; do
      if [[ -f $path && $(sha256sum "$path" | cut -d' ' -f1) != "$hash" ]]; then
        problem "stale $stamp: $path changed after it, its stage is still to run"
      fi
    done < <(grep -E '^[0-9a-f]{64}  build/' "$stamp" || true)
  done
}

# A corner's SPEF is the extraction with its capacitance unit scaled, by
# the factors of load.tcl
check_corner_spef() {
  local nominal=$1 corner=$2 scale=$3
  if [[ ! -f $nominal || ! -f $corner ]]; then
    return 0
  fi
  if [[ $(grep -m 1 '^\*C_UNIT' "$corner") != "*C_UNIT $scale PF" ]]; then
    problem "$corner: capacitance unit is not $scale PF"
  elif ! cmp -s <(sed '0,/^\*C_UNIT /s/^\*C_UNIT .* PF$/*C_UNIT 1 PF/' "$corner") "$nominal"; then
    problem "$corner is not a scaled copy of $nominal"
  fi
}

declare -A stamped

for level in "${levels[@]}"; do
  design=$(setting DESIGN "$level")
  run=$(setting RUN "$level")
  layout=$(setting LAYOUT "$level")
  netlist=$(setting NETLIST "$level")
  views=$(setting VIEWS "$level")
  block=$(setting BLOCK "$level")
  read -r -a sdcs <<< "$(setting SDC "$level")"
  if [[ -z $design || -z $run || -z $layout || -z $netlist || -z $views$block ]]; then
    problem "level $level has no complete settings in handoff.mk"
    continue
  fi

  # Layout, netlist and parasitics
  need "$layout/10_final.gds" "$netlist/10_final.odb" "$netlist/10_final.v" \
    "$netlist/10_final.spef" "$netlist/10_final_slow.spef" "$netlist/10_final_fast.spef"
  for file in "$layout/10_final.gds" "$netlist/10_final.v" "$netlist/10_final.spef" \
              "$netlist/10_final_slow.spef" "$netlist/10_final_fast.spef"; do
    not_older "$file" "$netlist/10_final.odb"
  done
  not_older "$layout/10_final.gds" "$layout/10_final.odb"
  check_corner_spef "$netlist/10_final.spef" "$netlist/10_final_slow.spef" 1.12
  check_corner_spef "$netlist/10_final.spef" "$netlist/10_final_fast.spef" 0.88

  # Views: the partition's own, or the partition views that the top's are
  # timed with
  if [[ -n $views ]]; then
    for view in "$design.lef" "${design}_slow.lib" "${design}_typ.lib" "${design}_fast.lib"; do
      need "$views/$view"
      not_older "$views/$view" "$netlist/10_final.odb" "$netlist/10_final.spef"
    done
  else
    for corner in slow typ fast; do
      need "$block/${partition}_$corner.lib"
    done
    need "$(dirname "$block")/10_final.gds"
    not_older "$layout/10_final.gds" "$(dirname "$block")/10_final.gds"
  fi

  # Constraints by mode
  modes=""
  for sdc in "${sdcs[@]}"; do
    need "$sdc"
    mode=${sdc%.sdc}
    modes+=" ${mode##*.}"
  done
  if [[ $modes != " func shift" ]]; then
    problem "level $level names constraints for modes$modes, not func and shift"
  fi
  extra=$(setting SDC_EXTRA "$level")
  if [[ -n $extra ]]; then
    need "$extra"
  fi

  # Runs still being written
  for folder in "$layout" "$netlist"; do
    if [[ -z ${stamped[$folder]:-} && ( -f $folder/10_final.odb || -d $folder/stamps ) ]]; then
      check_stamps "$folder" "$design"
      stamped[$folder]=1
    fi
  done
done

# A file that two levels share is named once
if (( ${#problems[@]} > 0 )); then
  unique=$(printf '%s\n' "${problems[@]}" | awk '!seen[$0]++')
  echo "$unique"
  echo "HANDOFF FAIL: $(wc -l <<< "$unique") problems in levels ${levels[*]}"
  exit 1
fi

# ============================================================================
# Views of the top
# ============================================================================

# One session a corner, as for the partition's views. A session is skipped
# when the hashes of what it reads are those that its views were made from
top_views() {
  local level=$1 design=$2 netlist=$3 block=$4 func=$5
  local folder=$work/$level corner spef outputs stamp current output
  mkdir -p "$folder/logs" "$folder/views"
  for corner in slow fast typ; do
    case $corner in
      slow) spef=$netlist/10_final_slow.spef ;;
      fast) spef=$netlist/10_final_fast.spef ;;
      typ)  spef=$netlist/10_final.spef ;;
    esac
    outputs=("$folder/views/${design}_$corner.lib")
    if [[ $corner == slow ]]; then
      outputs+=("$folder/views/$design.lef")
    fi

    stamp=$folder/views/$corner.inputs
    current=$(sha256sum "$netlist/10_final.odb" "$spef" "$block/${partition}_$corner.lib" "$func" \
      flow/handoff_views.tcl flow/load.tcl)
    if [[ -f $stamp && $(< "$stamp") == "$current" ]] && ls "${outputs[@]}" > /dev/null 2>&1; then
      echo "views of $level at $corner are up to date"
      continue
    fi

    rm -f "$stamp" "${outputs[@]}"
    env -u MAKEFLAGS -u MFLAGS \
      VIEW_CORNER="$corner" VIEW_DB="$netlist/10_final.odb" VIEW_SPEF="$spef" VIEW_BLOCK_VIEWS="$block" \
      make --no-print-directory LEVEL="$design" BUILD_DIR="$folder" THREADS="$threads" SDC_FUNC="$func" \
      script SCRIPT=flow/handoff_views.tcl 2>&1 | tee "$folder/logs/views_$corner.log"
    for output in "${outputs[@]}"; do
      if [[ ! -s $output ]]; then
        echo "HANDOFF FAIL: the view session of $level at $corner wrote no $output"
        exit 1
      fi
    done
    echo "$current" > "$stamp"
  done
}

for level in "${levels[@]}"; do
  if [[ -n $(setting BLOCK "$level") ]]; then
    read -r -a sdcs <<< "$(setting SDC "$level")"
    top_views "$level" "$(setting DESIGN "$level")" "$(setting NETLIST "$level")" \
      "$(setting BLOCK "$level")" "${sdcs[0]}"
  fi
done

# ============================================================================
# Copies and manifest
# ============================================================================

rm -rf "$out"
mkdir -p "$out"
manifest=$out/MANIFEST.tsv

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain)
{
  echo "# Pondweed-OM hand-off"
  printf '# commit\t%s\n' "$commit"
  if [[ -z $changes ]]; then
    printf '# tree\tclean\n'
  else
    printf '# tree\tchanged, %d paths\n' "$(wc -l <<< "$changes")"
    while IFS= read -r line; do
      printf '# changed\t%s\n' "$line"
    done <<< "$changes"
  fi
  printf '# written\t%s\n' "$(date -u +%Y-%m-%dT%H:%M:%SZ)"
  printf '# levels\t%s\n' "${levels[*]}"
  printf 'level\trun\tfile\tbytes\tsha256\tsource\n'
} > "$manifest"

hand_off() {
  local level=$1 run=$2 source=$3 name=$4
  local target=$out/$level/$name
  cp "$source" "$target"
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$level" "$run" "$level/$name" "$(stat -c %s "$target")" \
    "$(sha256sum "$target" | cut -d' ' -f1)" "$source" >> "$manifest"
}

for level in "${levels[@]}"; do
  design=$(setting DESIGN "$level")
  run=$(setting RUN "$level")
  layout=$(setting LAYOUT "$level")
  netlist=$(setting NETLIST "$level")
  views=$(setting VIEWS "$level")
  read -r -a sdcs <<< "$(setting SDC "$level")"
  if [[ -z $views ]]; then
    views=$work/$level/views
  fi
  mkdir -p "$out/$level"

  hand_off "$level" "$run" "$layout/10_final.gds" "$design.gds"
  hand_off "$level" "$run" "$views/$design.lef" "$design.lef"
  for corner in slow typ fast; do
    hand_off "$level" "$run" "$views/${design}_$corner.lib" "${design}_$corner.lib"
  done
  hand_off "$level" "$run" "$netlist/10_final.v" "$design.v"

  # The typical corner's SPEF is the extraction at nominal RC
  hand_off "$level" "$run" "$netlist/10_final_slow.spef" "${design}_slow.spef"
  hand_off "$level" "$run" "$netlist/10_final.spef" "${design}_typ.spef"
  hand_off "$level" "$run" "$netlist/10_final_fast.spef" "${design}_fast.spef"

  for sdc in "${sdcs[@]}"; do
    mode=${sdc%.sdc}
    hand_off "$level" "$run" "$sdc" "$design.${mode##*.}.sdc"
  done

  # Read after the constraints of either mode
  extra=$(setting SDC_EXTRA "$level")
  if [[ -n $extra ]]; then
    hand_off "$level" "$run" "$extra" "$design.eco.sdc"
  fi
done

# ============================================================================
# Summary
# ============================================================================

awk -F '\t' '!/^#/ && $1 != "level" { printf "%-14s %-16s %-34s %12s\n", $1, $2, $3, $4 }' "$manifest"
count=$(grep -vc -e '^#' -e '^level' "$manifest")
echo "HANDOFF PASS: $count files in $out, levels ${levels[*]}, commit $commit"
