set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27

# threshold flavors by kit suffix
set flavor_tags {R RVT L LVT SL SLVT}

proc cell_lefs {flavors} {
  global platform_dir
  set files {}
  foreach flavor $flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner flavors} {
  global platform_dir flavor_tags
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach flavor $flavors {
    set vt [dict get $flavor_tags $flavor]
    lappend files \
      $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc sequential_liberty {corner flavor} {
  global platform_dir flavor_tags
  set vt [dict get $flavor_tags $flavor]
  return $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the small xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
