-f rtl/engine.f
-f rtl/top.f
-f rtl/models.f
