# Worst setup path of each clock at the slow corner

proc timing_summary {tag} {
  foreach clock {core_clk pcie_clk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      utl::warn FLW 951 "$tag: no setup path captured by $clock."
      continue
    }
    set path [lindex $paths 0]
    utl::info FLW 952 [format "%s: %s worst setup slack %.3f ns, %s to %s" $tag $clock \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
