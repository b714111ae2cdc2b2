# laypnr's own options, added to the OpenROAD commands of the layout scripts

# The tree builder spends skew on timing unless -max_skew bounds it; the bound is the
# flow's setting cts_max_skew.
proc hook_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      return [list -max_skew $::cts_max_skew]
    }
    default {
      return {}
    }
  }
}
